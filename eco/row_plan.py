#!/usr/bin/env python3
"""Connections of the part shift for each row in release 1.4's database.

  row_plan.py parameters NETS        the -G overrides for eco/row_synth.tcl
  row_plan.py plan LOGIC START NETS PLAN

LOGIC is eco/row_shift_logic.sv mapped, START the start database's netlist
and NETS the output of eco/row_nets.py. PLAN gets one Tcl list a line, in
the order that eco/row_cells.tcl applies them:

  net NAME                          a new net
  flop NAME MASTER {PIN NET ...}    a new flop (clock, enable and chain later)
  cell NAME MASTER {PIN NET ...}    a new gate
  move INSTANCE PIN NET             an existing pin to another net
"""
import re
import sys

import netlist_sim as sim

UNIT = "u_core.u_recip."
FLOP_MASTER = "SDFHx1_ASAP7_75t_L"
SELECT_OR = "OR2x2_ASAP7_75t_SL"
SELECT_AND = "AND2x2_ASAP7_75t_SL"
TAP_BUFFER = "BUFx2_ASAP7_75t_SL"


def read_nets(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            name, net, inverted = line.split()
            found[name] = (net, int(inverted))
    return found


def parameters(found):
    def mask(names):
        return "".join(str(found[name][1]) for name in reversed(names))

    lengths = [f"product_len[{bit}]" for bit in range(6)]
    sums = [f"len_sum[{bit}]" for bit in range(6)]
    n = [f"n[{bit}]" for bit in range(5)]
    return (f"-G PRODUCT_LEN_INVERTED=6'b{mask(lengths)} -G LEN_SUM_INVERTED=6'b{mask(sums)} "
            f"-G N_INVERTED=5'b{mask(n)} "
            f"-G N_HIGH_INVERTED=1'b{mask(['n_high'])} -G ACC_ZERO_INVERTED=1'b{mask(['acc_zero'])} "
            f"-G CLEAR_INVERTED=1'b{mask(['clear'])}")


def read_logic(path):
    """Cells, and the nets that assign statements join, of the mapped module."""
    with open(path) as handle:
        text = handle.read()
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M):
        aliases[sim.clean(left)] = sim.clean(right)
    body = text[text.index(");") + 2:]
    cells = []
    for master, name, pins in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        connections = dict((pin, sim.clean(net)) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins))
        cells.append((master, sim.clean(name), connections))
    if not cells:
        raise SystemExit(f"row_plan: no cells in {path}")
    return cells, aliases


def plan(logic_path, start_path, nets_path, plan_path):
    found = read_nets(nets_path)
    start = sim.read_netlist(start_path)
    instances = {name: pins for master, name, pins in start}

    def pin_net(instance, pin):
        pins = instances.get(instance)
        if pins is None or pin not in pins:
            raise SystemExit(f"row_plan: no pin {instance}/{pin} in {start_path}")
        return pins[pin]

    lines = []

    # Module ports on nets of the database and of the new flops.
    port_net = {}
    for row in "ij":
        for bit in range(6):
            qn = f"row_len_{row}_{bit}_qn"
            d = f"row_len_{row}_{bit}_d"
            lines += [["net", qn], ["net", d]]
            port_net[f"len_row_{row}_qn[{bit}]"] = qn
            port_net[f"len_row_{row}_d[{bit}]"] = d
    for bit in range(3):
        port_net[f"part_qn[{bit}]"] = pin_net(f"{UNIT}part[{bit}]_reg", "QN")
    port_net["size_done_qn"] = pin_net(f"{UNIT}size_done_reg", "QN")
    port_net["det_clamped_qn"] = pin_net(f"{UNIT}det_clamped_reg", "QN")
    for bit in range(7):
        port_net[f"finish_arg_qn[{bit}]"] = pin_net(f"{UNIT}finish_arg[{bit}]_reg", "QN")
    for bit in range(6):
        port_net[f"product_len_net[{bit}]"] = found[f"product_len[{bit}]"][0]
        port_net[f"len_sum_net[{bit}]"] = found[f"len_sum[{bit}]"][0]
    for bit in range(5):
        port_net[f"n_net[{bit}]"] = found[f"n[{bit}]"][0]
    port_net["n_high_net"] = found["n_high"][0]
    port_net["acc_zero_net"] = found["acc_zero"][0]
    port_net["clear_net"] = found["clear"][0]
    port_net["row_fits"] = "row_fits"
    port_net["row_long"] = "row_long"
    lines += [["net", "row_fits"], ["net", "row_long"]]

    # Gates of the module, their inner nets new.
    cells, aliases = read_logic(logic_path)

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        if net in port_net:
            return port_net[net]
        if re.fullmatch(r"1'b[01]|1'h[01]", net):
            raise SystemExit(f"row_plan: constant {net} in the mapped logic")
        inner = "row_n" + re.sub(r"[^0-9A-Za-z]", "", net)
        if inner not in inner_nets:
            inner_nets.add(inner)
            lines.append(["net", inner])
        return inner

    inner_nets = set()
    cell_lines = []
    for master, name, pins in cells:
        connections = []
        for pin, net in sorted(pins.items()):
            connections += [pin, resolve(net)]
        cell_lines.append((master, "row_g" + re.sub(r"[^0-9A-Za-z]", "", name), connections))

    # n lies on the unit's worst path into s_hold, so each of its bits that
    # feeds more than one new gate does so through one buffer of its own.
    taps = {}
    for name in [f"n[{bit}]" for bit in range(5)] + ["n_high"]:
        net = found[name][0]
        loads = [(index, pin) for index, (master, cell, pins) in enumerate(cell_lines)
                 for pin, other in zip(pins[0::2], pins[1::2]) if other == net and pin != "Y"]
        if len(loads) > 1:
            tap = "row_tap_" + re.sub(r"[^0-9A-Za-z]", "", name)
            taps[tap] = net
            for index, pin in loads:
                pins = cell_lines[index][2]
                pins[pins.index(pin) + 1] = tap + "_out"
    for tap, net in sorted(taps.items()):
        lines += [["net", tap + "_out"], ["cell", tap, TAP_BUFFER, ["A", net, "Y", tap + "_out"]]]
    lines += [["cell", cell, master, pins] for master, cell, pins in cell_lines]

    # Outputs that the module passes straight from another net are not handled.
    driven = {resolve(net) for master, name, pins in cells for pin, net in pins.items() if pin == "Y"}
    for port, net in port_net.items():
        if re.match(r"(len_row_[ij]_d|row_fits|row_long)", port) and net not in driven:
            raise SystemExit(f"row_plan: no gate drives {port}")

    # New flops named as the patched RTL's registers.
    for row in "ij":
        for bit in range(6):
            lines.append(["flop", f"{UNIT}len_row_{row}[{bit}]_reg", FLOP_MASTER,
                          ["D", f"row_len_{row}_{bit}_d", "QN", f"row_len_{row}_{bit}_qn"]])

    # Release 1.4's select of s_hold: in the branch a row that fits takes the
    # old s (n - 1 there) and any other row the scaled clamp's len(m) - 11.
    # Each select gains a gate behind release 1.4's driver.
    keep_old = pin_net("clamp_s_0", "B1")
    take_new = pin_net("clamp_s_0", "A1")
    for instance, pins in sorted(instances.items()):
        for pin, net in pins.items():
            if net in (keep_old, take_new) and pin != "Y" and \
                    not re.fullmatch(r"clamp_s_\d|clamp_sign", instance):
                raise SystemExit(f"row_plan: {instance}/{pin} also reads the branch select")
    lines += [["net", "row_keep_out"], ["net", "row_take_out"],
              ["cell", "row_keep", SELECT_OR, ["A", keep_old, "B", "row_fits", "Y", "row_keep_out"]],
              ["cell", "row_take", SELECT_AND, ["A", take_new, "B", "row_long", "Y", "row_take_out"]]]
    for bit in range(6):
        lines.append(["move", f"clamp_s_{bit}", "A1", "row_take_out"])
        lines.append(["move", f"clamp_s_{bit}", "B1", "row_keep_out"])
    lines.append(["move", "clamp_sign", "A", "row_keep_out"])

    with open(plan_path, "w") as handle:
        for line in lines:
            handle.write(tcl_list(line) + "\n")
    counts = {kind: sum(1 for line in lines if line[0] == kind) for kind in ("net", "cell", "flop", "move")}
    print("row_plan: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))


def tcl_list(items):
    words = []
    for item in items:
        if isinstance(item, list):
            words.append("{" + tcl_list(item) + "}")
        else:
            words.append("{" + item + "}" if re.search(r"[\s\[\]\\$]", item) else item)
    return " ".join(words)


def main(argv):
    if len(argv) == 3 and argv[1] == "parameters":
        print(parameters(read_nets(argv[2])))
    elif len(argv) == 6 and argv[1] == "plan":
        plan(*argv[2:])
    else:
        raise SystemExit(__doc__)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
