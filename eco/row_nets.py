#!/usr/bin/env python3
"""Find the nets of release 1.4's database that the part shift for each row
reads: n = det_full_len, len(|a| R) of the product that size_done closes
and its sum with k, acc == 0 and the DET_CLAMP state.

Synthesis leaves these as unnamed nets, so each is found by simulating the
whole netlist from random values of every flop and port, and comparing
each net with the register-level definition of the reciprocal unit. A net
is taken when it matches on every vector, or its inverse does (the
polarity is written too). Sign-off's equivalence check proves the ECO that
uses them.

Usage: row_nets.py NETLIST LIBERTY_FOLDER OUTPUT
"""
import sys

import netlist_sim as sim

UNIT = "u_core.u_recip."
DET_CLAMP = 5                                  # state encoding of DET_CLAMP
BUFFERS = ("BUF", "HB", "INV")


def targets(simulation):
    def register(name, width):
        return [simulation.flop(f"{UNIT}{name}[{bit}]_reg") for bit in range(width)]

    det_len = register("det_len", 6)
    det_clamped = simulation.flop(f"{UNIT}det_clamped_reg")
    acc = register("acc", 34)
    finish_arg = register("finish_arg", 7)
    state = register("state", 4)
    bi = [simulation.net(f"u_core.recip_bi[{bit}]") for bit in range(4)]
    bj = [simulation.net(f"u_core.recip_bj[{bit}]") for bit in range(4)]

    columns = {}
    for vector in range(sim.VECTORS):
        d_abs = abs(sim.field(bj, vector) - sim.field(bi, vector))
        raw = sim.field(det_len, vector) + d_abs
        n = 1 if sim.bits(det_clamped, vector) else raw & 63
        value = sim.field(acc, vector)
        product_len = 0 if value == 0 else ((value >> 15) & 0x1ffff).bit_length() + 15
        row = {"acc_zero": value == 0,
               "clear": sim.field(state, vector) == DET_CLAMP,
               "n_high": (raw >> 5) & 1}
        for bit in range(6):
            row[f"product_len[{bit}]"] = (product_len >> bit) & 1
            row[f"len_sum[{bit}]"] = ((product_len + sim.field(finish_arg, vector)) >> bit) & 1
        for bit in range(5):
            row[f"n[{bit}]"] = (n >> bit) & 1
        for name, value in row.items():
            columns.setdefault(name, []).append(int(value))
    return {name: sim.pack(values) for name, values in columns.items()}


def main(argv):
    if len(argv) != 4:
        raise SystemExit(__doc__)
    netlist, liberty, output = argv[1:]
    cells = sim.read_netlist(netlist)
    simulation = sim.Simulation(cells, sim.cell_functions(liberty))

    by_value = {}
    for net, value in simulation.values.items():
        by_value.setdefault(value, []).append(net)

    # A net straight from a gate comes before a buffered copy of it.
    def rank(net):
        driver = simulation.drivers.get(net)
        master = cells[driver][0] if driver is not None else ""
        return (master.startswith(BUFFERS), net)

    lines = []
    missing = []
    for name, value in targets(simulation).items():
        if value in (0, sim.MASK):
            missing.append(f"{name} (constant on every vector)")
            continue
        direct = sorted(by_value.get(value, []), key=rank)
        inverted = sorted(by_value.get(value ^ sim.MASK, []), key=rank)
        if direct:
            lines.append(f"{name} {direct[0]} 0")
        elif inverted:
            lines.append(f"{name} {inverted[0]} 1")
        else:
            missing.append(name)
    if missing:
        raise SystemExit("row_nets: no net for " + ", ".join(missing))
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(f"row_nets: {line}" for line in lines))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
