#!/usr/bin/env python3
import argparse
import math
import statistics
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--slack", default="build/det_slice/measure/hold_slack_11_rowshift.tsv")
parser.add_argument("--run", default="build/signoff-rowshift-full")
parser.add_argument("--margins", default="0,5,10,15")
args = parser.parse_args()

# ENDPOINTS
# Every endpoint is judged in func. A scan input takes its shift figure
# where that is lower. The flow's shift timing holds test_mode at 1, which
# takes the clock through the memory wrappers' gates away in OpenSTA, so
# their flops' scan inputs have a figure in func only.
rows = []
with open(args.slack) as table:
    header = next(table).rstrip("\n").split("\t")
    for line in table:
        row = dict(zip(header, line.rstrip("\n").split("\t")))
        for key in ("slack_ps", "hold_cells_ps", "without_ps"):
            row[key] = float(row[key])
        row["hold_cells"] = int(row["hold_cells"])
        rows.append(row)
if not rows:
    raise SystemExit(f"hold summary: FAIL no endpoints in {args.slack}")
func = {row["endpoint"].replace("\\", ""): row for row in rows if row["mode"] == "func"}
shift = {row["endpoint"].replace("\\", ""): row for row in rows if row["mode"] == "shift"}
judged = []
for name, row in func.items():
    other = shift.get(name)
    if row["class"] == "si" and other is not None and other["without_ps"] < row["without_ps"]:
        row = other
    judged.append(row)
protected = [row for row in judged if row["hold_cells"] > 0]
classes = sorted({row["class"] for row in protected})
scan = [name for name, row in func.items() if row["class"] == "si"]
both = [func[name]["slack_ps"] - shift[name]["slack_ps"] for name in scan if name in shift]
print(f"scan inputs: {len(scan)} timed in func, {len(both)} also in shift, slack func - shift "
      f"{statistics.mean(both):.2f} ps mean, {min(both):.2f} to {max(both):.2f} ps")
print()

# WITHOUT THE HOLD CELLS
# Estimate: the worst hold path's slack less the delay of the hold cells and
# the wires they drive on that path.
edges = [-math.inf, -60, -50, -40, -30, -20, -10, 0, 10, math.inf]
labels = ["< -60"] + [f"{low} to {high}" for low, high in zip(edges[1:-2], edges[2:-1])] + [">= 10"]
print("hold slack at FF without the hold cells on the worst path (ps, estimate), endpoints per bin")
print(f"  {'class':14s} {'count':>6s} " + " ".join(f"{label:>10s}" for label in labels)
      + f" {'worst':>7s} {'median':>7s}")
for kind in classes:
    values = [row["without_ps"] for row in protected if row["class"] == kind]
    counts = [sum(1 for value in values if low <= value < high) for low, high in zip(edges[:-1], edges[1:])]
    print(f"  {kind:14s} {len(values):6d} " + " ".join(f"{count:10d}" for count in counts)
          + f" {min(values):7.1f} {statistics.median(values):7.1f}")

# CELLS NEEDED
# One HB4 cell and its wire give the median delay per cell that the paths
# show for that class. An endpoint needs enough of them to lift its slack
# without cells to the margin; cells that one driver's loads could share
# are counted for each load.
margins = [float(value) for value in args.margins.split(",")]
print()
print("hold cells needed per class at a margin (estimate, each endpoint its own chain)")
print(f"  {'class':14s} {'ps/cell':>8s} {'on paths':>9s} " + " ".join(f"{f'{margin:g} ps':>8s}" for margin in margins))
totals = [0] * len(margins)
for kind in classes:
    members = [row for row in protected if row["class"] == kind]
    per_cell = statistics.median(row["hold_cells_ps"] / row["hold_cells"] for row in members)
    needed = [sum(max(0, math.ceil((margin - row["without_ps"]) / per_cell)) for row in members) for margin in margins]
    totals = [total + count for total, count in zip(totals, needed)]
    print(f"  {kind:14s} {per_cell:8.1f} {sum(row['hold_cells'] for row in members):9d} "
          + " ".join(f"{count:8d}" for count in needed))
print(f"  {'total':14s} {'':8s} {sum(row['hold_cells'] for row in protected):9d} "
      + " ".join(f"{count:8d}" for count in totals))

# FLOW AGAINST SIGN-OFF
# Sign-off's table gives the worst hold slack of every endpoint at FF in
# func. The difference is the flow's slack less sign-off's.
signoff = {}
with open(Path(args.run) / "timing/func/FF/sta.tsv") as table:
    for line in table:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack" and fields[1] == "min" and fields[2] in ("hold", "output hold"):
            signoff[fields[5]] = float(fields[4]) * 1000.0
if not signoff:
    raise SystemExit("hold summary: FAIL no hold slacks in sign-off's table")
common = sorted(set(func) & set(signoff))
print()
print(f"flow against sign-off, hold at FF in func: {len(func)} endpoints in the flow, {len(signoff)} in sign-off, "
      f"{len(common)} in both")
# Paths from input ports are kept apart, because their input delay counts
# from the mean clock arrival, which each session works out for itself.
groups = {"macro inputs": lambda kind: kind.startswith("macro"), "flop D": lambda kind: kind == "d",
          "flop SI": lambda kind: kind == "si", "other": lambda kind: not kind.startswith("macro") and kind not in ("d", "si")}
print(f"  {'endpoints':22s} {'count':>6s} {'mean':>8s} {'lowest':>8s} {'highest':>8s} {'stdev':>7s}   (ps, flow - sign-off)")
for label, test in groups.items():
    for ports in (False, True):
        differences = [func[name]["slack_ps"] - signoff[name] for name in common
                       if test(func[name]["class"]) and ("/" not in func[name]["startpoint"]) == ports]
        if not differences:
            continue
        spread = statistics.pstdev(differences)
        print(f"  {label + (', from ports' if ports else ''):22s} {len(differences):6d} "
              f"{statistics.mean(differences):8.2f} {min(differences):8.2f} {max(differences):8.2f} {spread:7.2f}")

worst_flow = min(func[name]["slack_ps"] for name in common)
worst_signoff = min(signoff[name] for name in common)
print(f"  worst: flow {worst_flow:.2f} ps, sign-off {worst_signoff:.2f} ps")
