# Release 1.6: the macro clocks gated by their access enables, and delay
# cells taken out where they no longer serve, as an ECO on release 1.5's
# final database. The design is the copy that make gating-copy writes, and
# the netlist that sign-off compares the layout with is that copy's
# synthesis. The frozen table, with the replaced leaf drivers, the gates and
# the removed delay cells, is generated from the ECO stage's lists.
include = ["signoff/det_slice.limits.toml", "signoff/det_slice.power.toml", "signoff/det_slice.common.toml",
  "signoff/det_slice_gating.frozen.toml"]
design = "build/gating/signoff.json"

[files]
synth = "build/gating/build/det_slice/1_synth.v"
odb = "build/det_slice/13_gating_hold.odb"
gds = "build/det_slice/13_gating_hold.gds"

# GOALS
# The estimate from release 1.5's sign-off run and the views' clock energy
# gives 101.52 mW with the workload at TT (run record Macro clock gating:
# measurements).
[[goal]]
figure = "power_mw"
max = 101.6

# The cell stage replaces 19 leaf drivers by 19 gates, takes out 2,698
# delay cells and adds 148 in its hold repair, and routes 2,923 nets again.
# Releases 1.3 and 1.5 saw the router move about half as many neighbours
# again, and the swaps after the route touched one cell or none.
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 2750

[[goal]]
figure = "cells_resized"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 4500
