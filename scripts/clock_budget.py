#!/usr/bin/env python3
"""Clock tree budget at SS from the kit's Liberty and extraction rules.

Prints the tables of the plan's Clock tree budget (doc/plan.rst, Clock
tree, Budget): the capacitance per um of a minimum-width M6 and M7 wire at
each spacing, as the extraction rules give it; the delay of a repeated wire
per 100 um for the candidate buffers; and each level's delay on the tree of
the plan. It fails when a file, a cell, a table or a layer's rule is missing.

    clock_budget.py LIBERTY RULES

LIBERTY is the SLVT SS buffer library, RULES the kit's rcx_patterns.rules.
Cell delays are the Liberty tables' rising ones, interpolated and
extrapolated linearly. Wires are Elmore delays with the extraction rules'
resistance per um and the resistance of a via stack from M1 to M7 at each
pin; a wire's far-end slew is the root sum of squares of the driver's slew
and 2.2 times its Elmore delay. The SDC's late derate (1.05) applies to
cells and wires.
"""
import re
import sys

DERATE = 1.05
# set_layer_rc -via of the platform's rc.tcl, ohm: V1 to V6.
VIA_STACK = 3 * 17.2 + 2 * 11.8 + 8.2


def fail(message):
    print(f"clock budget: FAIL {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def table(text, cell, kind):
    start = text.find(f"cell ({cell})")
    if start < 0:
        fail(f"no cell {cell}")
    end = text.find("\n  cell (", start + 1)
    body = text[start:end if end > 0 else len(text)]
    pin = re.search(r"pin \(A\)\s*\{.*?\bcapacitance : ([0-9.]+);", body, re.S)
    match = re.search(kind + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);"
                      r"\s*values \((.*?)\);", body, re.S)
    if not pin or not match:
        fail(f"no {kind} table or input capacitance for {cell}")
    slews = [float(v) for v in match.group(1).split(",")]
    loads = [float(v) for v in match.group(2).split(",")]
    rows = [[float(v) for v in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
    return float(pin.group(1)), (slews, loads, rows)


def interpolate(axis, value):
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(tab, slew, load):
    slews, loads, rows = tab
    i, u = interpolate(slews, slew)
    j, v = interpolate(loads, load)
    low = rows[i][j] + v * (rows[i][j + 1] - rows[i][j])
    high = rows[i + 1][j] + v * (rows[i + 1][j + 1] - rows[i + 1][j])
    return low + u * (high - low)


class Cell:
    def __init__(self, text, name):
        self.name = name
        self.cap, self.delay = table(text, name, "cell_rise")
        _, self.slew = table(text, name, "rise_transition")

    def drive(self, slew, load):
        return lookup(self.delay, slew, load), lookup(self.slew, slew, load)


def coupling(rules, layer, context, dist):
    """Coupling per neighbour and fringe to ground, fF/um, at an edge distance."""
    match = re.search(rf"^Metal {layer} {context}\nDIST count \d+ width [0-9.]+\n(.*?)END DIST", rules, re.S | re.M)
    if not match:
        fail(f"no rule Metal {layer} {context}")
    points = [[float(v) for v in line.split()] for line in match.group(1).strip().splitlines()]
    if dist >= points[-1][0]:
        return 0.0, points[-1][2] * 1e3
    i, u = interpolate([p[0] for p in points], dist)
    cc = points[i][1] + u * (points[i + 1][1] - points[i][1])
    ground = points[i][2] + u * (points[i + 1][2] - points[i][2])
    return max(cc, 0.0) * 1e3, ground * 1e3


def resistance(rules, layer):
    match = re.search(rf"^Metal {layer} RESOVER 0\nDIST count \d+ width [0-9.]+\n\S+ \S+ \S+ (\S+)", rules, re.M)
    if not match:
        fail(f"no resistance rule for Metal {layer}")
    return float(match.group(1)) * 1e3


def wire_cap(rules, dist):
    """fF/um of M6 (under M7) and M7 (top layer) with a neighbour on each side."""
    caps = []
    for layer, context in ((6, "OVER 5 UNDER 7"), (7, "OVER 6")):
        cc, ground = coupling(rules, layer, context, dist)
        caps.append(2 * cc + ground)
    return caps


def stage(cell, slew, wire_c, pins, elmore):
    """A cell driving wire_c fF of wire and pins fF of pins; elmore is the wire's own delay, ps."""
    delay, out_slew = cell.drive(slew, wire_c + pins)
    far_slew = (out_slew ** 2 + (2.2 * elmore) ** 2) ** 0.5
    return delay, elmore, far_slew


def line(cell, r, c, length, slew):
    """A repeater driving length um of wire to the next repeater."""
    elmore = (r * length + 2 * VIA_STACK) * (c * length / 2 + cell.cap) * 1e-3
    return stage(cell, slew, c * length, cell.cap, elmore)


def main():
    if len(sys.argv) != 3:
        fail("usage: clock_budget.py LIBERTY RULES")
    text, rules = read(sys.argv[1]), read(sys.argv[2])
    cells = {name: Cell(text, f"{name}_ASAP7_75t_SL") for name in ("BUFx12f", "BUFx16f", "BUFx24")}
    r = (resistance(rules, 6) + resistance(rules, 7)) / 2
    print(f"resistance: M6 {resistance(rules, 6):.2f}, M7 {resistance(rules, 7):.2f} ohm/um, "
          f"via stack M1 to M7 {VIA_STACK:.1f} ohm")

    print("capacitance of a minimum-width wire with a neighbour on each side (fF/um):")
    spacings = {"32 nm (minimum)": 0.032, "96 nm": 0.096, "160 nm": 0.160, "none within 288 nm": 0.3}
    caps = {}
    for label, dist in spacings.items():
        m6, m7 = wire_cap(rules, dist)
        caps[label] = (m6 + m7) / 2
        print(f"  spacing {label:20s} M6 {m6:.3f}  M7 {m7:.3f}  mean {caps[label]:.3f}")

    print("repeated wire at SS, derated, best segment (ps per 100 um):")
    for label in ("32 nm (minimum)", "96 nm"):
        for name, cell in cells.items():
            best = None
            for length in range(40, 301, 10):
                slew = 40.0
                for _ in range(20):
                    delay, elmore, slew = line(cell, r, caps[label], length, slew)
                per = DERATE * (delay + elmore) * 100 / length
                if best is None or per < best[0]:
                    best = (per, length, slew)
            print(f"  {label:16s} {name:8s} {best[0]:5.1f} ps at {best[1]} um segments, slew {best[2]:.0f} ps")

    for label in ("96 nm", "32 nm (minimum)"):
        print(f"levels at SS, derated, wire at {label} spacing ({caps[label]:.3f} fF/um):")
        for name, cell, wire, count, delay, elmore, level, total in levels(cells, r, caps[label]):
            print(f"  {name:13s} {cell:8s} wire {wire:4d} um, {count} loads: cell {delay:5.1f} + wire {elmore:5.1f}"
                  f" = {level:5.1f} ps, total {total:6.1f} ps")


# The top of the tree in the plan: each level's cell, its load cell and
# count, and its net as the path from the driver to its farthest load, a
# list of (segment length in um, loads beyond the segment, wire beyond the
# segment in um). The net's whole wire is twice the path's, since every
# net is an H or a pair of equal arms, except the spine's single segments.
# The lengths are the plan's geometry: the spine from the north-west pin
# 98 um down the west strip to its corner and 166 um east to the root of
# the H; the root to four level-1 buffers, arms of 70 and 44 um; level 1 to
# four level-2 buffers, 35 and 22 um; level 2 to four taps, 18 and 11 um; a
# tap to about four branch buffers within its 35 x 22 um tile, about 30 um
# away.
TOP = [
    ("pin driver", "BUFx12f", "BUFx12f", 1, [(98, 0, 0)], 98),
    ("spine", "BUFx12f", "BUFx16f", 1, [(166, 0, 0)], 166),
    ("H root", "BUFx16f", "BUFx16f", 4, [(70, 1, 44), (44, 0, 0)], 2 * 70 + 4 * 44),
    ("H level 1", "BUFx16f", "BUFx12f", 4, [(35, 1, 22), (22, 0, 0)], 2 * 35 + 4 * 22),
    ("H level 2", "BUFx12f", "BUFx24", 4, [(18, 1, 11), (11, 0, 0)], 2 * 18 + 4 * 11),
    ("taps", "BUFx24", "BUFx16f", 4, [(15, 1, 15), (15, 0, 0)], 60),
]
# The levels below the taps are those of release 1.1, whose tree stage
# measured them at SS with the derates: BUFx16f branches driving eight leaf
# drivers 39.7 ps with the wire from their taps, up to 130 um, leaf drivers
# 36.2 ps and leaf wires 1.5 ps. Here a tap's wire is in the taps' level,
# and the branch cell alone is given 35 ps.
LOWER = [("branches", 35.0), ("leaf drivers", 37.0), ("leaf wires", 3.0)]


def levels(cells, r, c):
    slew = 30.0
    total = 0.0
    rows = []
    for name, cell_name, load_name, count, path, wire in TOP:
        cell = cells[cell_name]
        pin = cells[load_name].cap
        # Elmore delay along the path: each segment's resistance times half
        # its own capacitance and all that lies beyond it, and a via stack
        # at each end.
        elmore = VIA_STACK * (c * wire + count * pin)
        for length, loads, beyond in path:
            elmore += r * length * (c * length / 2 + c * beyond + (loads + 1) * pin)
        elmore += VIA_STACK * pin
        elmore *= 1e-3
        delay, elmore, slew = stage(cell, slew, c * wire, count * pin, elmore)
        level = DERATE * (delay + elmore)
        total += level
        rows.append((name, cell_name, wire, count, DERATE * delay, DERATE * elmore, level, total))
    for name, level in LOWER:
        total += level
        rows.append((name, "", 0, 0, level, 0.0, level, total))
    return rows


if __name__ == "__main__":
    main()
