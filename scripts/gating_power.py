#!/usr/bin/env python3
import argparse
import json
import re
import tomllib
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--run", default="build/signoff-rowshift-full")
parser.add_argument("--limits", default="signoff/det_slice.limits.toml")
parser.add_argument("--leaf", default="build/det_slice/measure/leaf_gate_TT.tsv")
args = parser.parse_args()
run = Path(args.run)

# SIGN-OFF'S POWER
figures = json.loads((run / "report.json").read_text())["figures"]
print("sign-off power, workload at TT (mW)")
for key in ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro", "pad"):
    print(f"  {key:14s} {figures[key + '_power_mw']:9.3f}")
print(f"  {'total':14s} {figures['power_mw']:9.3f}")

instances = {}
with open(run / "power/instances.tsv") as table:
    next(table)
    for line in table:
        name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
        instances[name] = (cell, float(internal) * 1e3, float(switching) * 1e3, float(leakage) * 1e3)
cells_mw = sum(sum(entry[1:]) for entry in instances.values())
specification = tomllib.loads(Path(args.limits).read_text())["power"]["macro_mw"]
macros = {name: entry for name, entry in instances.items() if entry[0] in specification}
if len(macros) != 17:
    raise SystemExit(f"gating power: FAIL {len(macros)} macros in instances.tsv, expected 17")
added_mw = sum(specification[entry[0]] for entry in macros.values())
print(f"  instances.tsv sums to {cells_mw:.3f} mW, and the specification's macro figures add {added_mw:.3f} mW")
if abs(cells_mw + added_mw - figures["power_mw"]) > 0.01:
    raise SystemExit("gating power: FAIL instances and specification figures do not give sign-off's total")

# MACRO VIEWS
# Liberty energy is in the capacitance unit times volts squared; the views
# give pF and V, so pJ. A when condition on the clock pin's power would
# make it depend on the enables.
views = {}
for path in sorted((run / "power").glob("macro*.lib")):
    text = path.read_text()
    cell = re.search(r"cell\s*\(\s*(\w+)\s*\)", text).group(1)
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text) or 'voltage_unit : "1V"' not in text:
        raise SystemExit(f"gating power: FAIL {path} has other units than pF and V")
    clocks = {}
    for match in re.finditer(r"pin\((\w+)\)\s*\{(.*?)\n    \}", text, re.S):
        pin, body = match.groups()
        if "clock : true" not in body:
            continue
        rise = float(re.search(r"rise_power.*?values \(\"([0-9.]+)", body, re.S).group(1))
        fall = float(re.search(r"fall_power.*?values \(\"([0-9.]+)", body, re.S).group(1))
        clocks[pin] = (rise, fall, "when" in body)
    leakage = float(re.search(r"cell_leakage_power\s*:\s*([0-9.]+)", text).group(1))
    views[cell] = (clocks, leakage)

# ACCESS RATES
# activity.tcl gives each pin's toggles per second and static probability.
# The enables are registered, so the probability is the share of cycles in
# which the macro is accessed.
activity = {}
pattern = re.compile(r'^set "::so::activity\((.*u_macro\.\w+)\)" \{(\S+) (\S+)\}')
with open(run / "activity/activity.tcl") as text:
    for line in text:
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))

# LEAF DRIVERS
# The netlist names each macro clock pin's leaf driver net.
netlist = (run / "layout/final.v").read_text()
leaf_of = {}
for match in re.finditer(r"^\s*(fake\w+)\s+\\?(\S+)\s*\((.*?)\);", netlist, re.S | re.M):
    for pin, net in re.findall(r"\.(\w*clk)\((clock_macro_\d+_net)\)", match.group(3)):
        leaf_of[(match.group(2), pin)] = net.removesuffix("_net")
if len(leaf_of) != 19:
    raise SystemExit(f"gating power: FAIL {len(leaf_of)} macro clock pins on clock_macro nets, expected 19")

gates = {}
with open(args.leaf) as table:
    header = next(table).rstrip("\n").split("\t")
    for line in table:
        row = dict(zip(header, line.rstrip("\n").split("\t")))
        gates["clock_macro_" + row["number"]] = {key: float(value) for key, value in row.items()}

# SAVING
# Assumption: a macro's clock power is its clock pin's energy per edge times
# the edges that reach it, so a gate that passes only the accessed cycles
# takes the rest away. The leaf driver becomes an ICGx8DC that sees every
# edge at its clock input and drives its net only when open.
period_ns = figures["period_core_clk_ns"]
supply = 0.7
enables = {"clk": "ce_in", "wclk": "wen_in", "rclk": "ren_in"}
print()
print("macro clock pins, TT, workload")
print(f"  {'macro pin':54s} {'leaf':15s} {'access':>7s} {'burst':>6s} {'pin mW':>7s} {'gated':>7s}"
      f" {'leaf uW':>8s} {'gate uW':>8s} {'saved mW':>9s}")
saved_total = 0.0
pins_total = 0.0
gated_total = 0.0
by_macro = {}
for (macro, pin), leaf in sorted(leaf_of.items(), key=lambda item: int(item[1].split("_")[-1])):
    cell = macros[macro][0]
    rise, fall, conditional = views[cell][0][pin]
    clock_rate = activity[f"{macro}.{pin}"][0]
    toggles, probability = activity[f"{macro}.{enables[pin]}"]
    bursts = toggles / 2 * period_ns * 1e-9
    burst = probability / bursts if bursts > 0 else 0.0
    pin_mw = (rise + fall) * clock_rate / 2 * 1e-9
    gated_mw = pin_mw * probability
    gate = gates[leaf]
    leaf_uw = sum(instances[leaf][1:]) * 1e3
    switching_uw = instances[leaf][2] * 1e3
    gate_uw = (gate["shut_internal_uw"] + probability * (gate["open_internal_uw"] - gate["shut_internal_uw"])
               + probability * switching_uw + gate["gate_leakage_uw"]
               + (gate["gate_input_ff"] - gate["buffer_input_ff"]) * 1e-3 * supply ** 2 * clock_rate / 2 * 1e-6)
    saved = pin_mw - gated_mw + (leaf_uw - gate_uw) * 1e-3
    saved_total += saved
    pins_total += pin_mw
    gated_total += gated_mw
    by_macro.setdefault(macro, [cell, 0.0, 0.0])
    by_macro[macro][1] += pin_mw
    by_macro[macro][2] += saved
    flag = " (when)" if conditional else ""
    print(f"  {macro + '/' + pin:54s} {leaf:15s} {probability:7.4f} {burst:6.1f} {pin_mw:7.3f}{flag} {gated_mw:7.3f}"
          f" {leaf_uw:8.1f} {gate_uw:8.1f} {saved:9.3f}")
print(f"  {'total':54s} {'':15s} {'':7s} {'':6s} {pins_total:7.3f} {gated_total:7.3f} {'':8s} {'':8s} {saved_total:9.3f}")
conditional = [pin for cell in views.values() for pin, entry in cell[0].items() if entry[2]]
print(f"  clock pin energy per edge: " + ", ".join(
    f"{cell} {'/'.join(f'{entry[0]:.3f}' for entry in view[0].values())} pJ" for cell, view in views.items()))
print(f"  clock pins whose energy has a when condition: {len(conditional)}")

print()
print("macros, TT, workload (mW)")
print(f"  {'macro':48s} {'internal':>9s} {'clock pins':>10s} {'leakage':>8s} {'specification':>13s} {'saved':>7s}")
for macro, (cell, pin_mw, saved) in sorted(by_macro.items()):
    print(f"  {macro:48s} {macros[macro][1]:9.3f} {pin_mw:10.3f} {macros[macro][3]:8.3f} "
          f"{specification[cell]:13.1f} {saved:7.3f}")
macro_saved = pins_total - gated_total
print(f"  estimate after gating: total {figures['power_mw'] - saved_total:.2f} mW against {figures['power_mw']:.2f}, "
      f"macro group {figures['macro_power_mw'] - macro_saved:.2f} against {figures['macro_power_mw']:.2f}, "
      f"clock group {figures['clock_power_mw'] - (saved_total - macro_saved):.3f} against {figures['clock_power_mw']:.3f}")
