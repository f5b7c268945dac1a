#!/usr/bin/env python3
import argparse
import math
import statistics
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--tables", default="build/det_slice/measure")
parser.add_argument("--derate", type=float, default=0.05)
parser.add_argument("--slack", default="build/det_slice/measure/hold_slack_11_rowshift.tsv")
parser.add_argument("--margins", default="0,5,10,15")
args = parser.parse_args()
tables = Path(args.tables)


def read(path):
    with open(path) as table:
        header = next(table).rstrip("\n").split("\t")
        rows = []
        for line in table:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            for key, value in row.items():
                try:
                    row[key] = float(value)
                except ValueError:
                    pass
            rows.append(row)
    return rows


clock = {corner: {int(row["number"]): row for row in read(tables / f"macro_clock_{corner}.tsv")} for corner in ("SS", "FF")}
sinks = {corner: {row["sink"]: row for row in read(tables / f"macro_clock_{corner}_sinks.tsv")} for corner in ("SS", "FF")}
leaf = {corner: {int(row["number"]): row for row in read(tables / f"leaf_gate_{corner}.tsv")} for corner in ("SS", "FF")}

# ARRIVALS
# Late rising arrivals with the SDC's derates. The leaf input is the branch
# buffer's net where the leaf driver takes it, the branch input the tap's.
for corner in ("SS", "FF"):
    earliest, latest = sinks[corner]["earliest"], sinks[corner]["latest"]
    print(f"clock arrival at {corner} (ps, late): earliest sink {earliest['late']:.1f} ({earliest['pin']}), "
          f"latest {latest['late']:.1f} ({latest['pin']})")
    print(f"  {'pin':>3s} {'macro clock pin':52s} {'pin':>6s} {'leaf in':>7s} {'branch in':>9s} {'tap in':>6s} "
          f"{'launchers':>9s} {'on branch':>9s} {'launch min/mean/max':>20s} {'pin - launch':>12s}")
    for number, row in sorted(clock[corner].items()):
        print(f"  {number:3d} {row['macro'] + '/' + row['pin']:52s} {row['pin_late']:6.1f} {row['leaf_late']:7.1f} "
              f"{row['branch_late']:9.1f} {row['tap_late']:6.1f} {int(row['launchers']):9d} {int(row['on_branch']):9d} "
              f"{row['launch_late_min']:6.1f} {row['launch_late_mean']:6.1f} {row['launch_late_max']:6.1f} "
              f"{row['pin_late'] - row['launch_late_mean']:12.1f}")
    print()

# GATE ONE LEVEL UP
# Estimate: the gate takes the tap's net where the branch buffer takes it
# today, so the branch buffer and its wire leave the macro's clock path and
# the ICGx8DC's delay replaces the BUFx16f's (both at the same load, with
# the SDC's derates). Registers whose clock passes the branch buffer lose
# that level's common-path credit, which is taken off both slacks.
print("macro clock from the tap (ps, estimate): hold gain at FF, setup loss at SS, at the macro inputs")
print(f"  {'pin':>3s} {'macro clock pin':52s} {'SS moved':>8s} {'FF moved':>8s} {'credit':>6s} {'setup SS':>8s} "
      f"{'after':>7s} {'hold FF':>7s} {'after':>7s} {'out hold FF':>11s} {'after':>7s} {'SS pin':>7s} {'FF pin':>7s}")
moved = {}
gains = {}
for number in sorted(clock["SS"]):
    figures = {}
    for corner in ("SS", "FF"):
        row = clock[corner][number]
        cell = leaf[corner][number]["gate_ps"] - leaf[corner][number]["buffer_ps"]
        late = row["leaf_late"] - row["branch_late"] - cell * (1 + args.derate)
        early = row["leaf_early"] - row["branch_early"] - cell * (1 - args.derate)
        credit = 0.0
        if row["on_branch"] > 0:
            credit = (row["leaf_late"] - row["leaf_early"]) - (row["branch_late"] - row["branch_early"])
        figures[corner] = (late, early, credit, row["pin_late"] - late)
    ss, ff = clock["SS"][number], clock["FF"][number]
    setup_loss = figures["SS"][1] + figures["SS"][2]
    hold_gain = figures["FF"][0] - figures["FF"][2]
    output_hold_loss = figures["FF"][1] + figures["FF"][2]
    output_hold = ff["output_hold"] if isinstance(ff["output_hold"], float) else None
    moved[number] = (figures["SS"][3], figures["FF"][3])
    gains[(ss["macro"], ss["pin"])] = hold_gain
    print(f"  {number:3d} {ss['macro'] + '/' + ss['pin']:52s} {figures['SS'][0]:8.1f} {figures['FF'][0]:8.1f} "
          f"{figures['FF'][2]:6.1f} {ss['input_setup']:8.1f} {ss['input_setup'] - setup_loss:7.1f} "
          f"{ff['input_hold']:7.1f} {ff['input_hold'] + hold_gain:7.1f} "
          + (f"{output_hold:11.1f} {output_hold - output_hold_loss:7.1f}" if output_hold is not None else f"{'-':>11s} {'-':>7s}")
          + f" {figures['SS'][3]:7.1f} {figures['FF'][3]:7.1f}")

# SKEW
# The moved pins against the other sinks, which stay where they are.
for index, corner in enumerate(("SS", "FF")):
    earliest, latest = sinks[corner]["earliest"]["late"], sinks[corner]["latest"]["late"]
    lowest = min(earliest, min(pins[index] for pins in moved.values()))
    print(f"  {corner}: skew {latest - earliest:.1f} ps today, {latest - lowest:.1f} ps with every macro pin moved")

# MACRO INPUT HOLD CELLS
# The hold slack that each macro input would have without its hold cells
# (hold_summary.py's estimate), with its clock pin's gain, in cells of the
# class's median delay as there. A register file's write inputs take wclk,
# its read inputs rclk.
rows = [row for row in read(args.slack) if row["mode"] == "func" and row["class"].startswith("macro")
        and row["hold_cells"] > 0]
if not rows:
    raise SystemExit(f"clock move: FAIL no macro input hold figures in {args.slack}")
margins = [float(value) for value in args.margins.split(",")]
per_cell = statistics.median(row["hold_cells_ps"] / row["hold_cells"] for row in rows)
clock_pins = {}
for macro, pin in gains:
    clock_pins.setdefault(macro, []).append(pin)
today = [0] * len(margins)
after = [0] * len(margins)
for row in rows:
    macro, pin = row["endpoint"].replace("\\", "").split("/")
    choices = clock_pins[macro]
    clock_pin = choices[0] if len(choices) == 1 else ("wclk" if pin.startswith("w") else "rclk")
    gain = gains[(macro, clock_pin)]
    for index, margin in enumerate(margins):
        today[index] += max(0, math.ceil((margin - row["without_ps"]) / per_cell))
        after[index] += max(0, math.ceil((margin - row["without_ps"] - gain) / per_cell))
print()
print(f"macro input hold cells needed ({len(rows)} inputs, {per_cell:.1f} ps a cell, estimate)")
print(f"  {'margin':>8s} " + " ".join(f"{f'{margin:g} ps':>7s}" for margin in margins))
print(f"  {'today':>8s} " + " ".join(f"{count:7d}" for count in today))
print(f"  {'moved':>8s} " + " ".join(f"{count:7d}" for count in after))
