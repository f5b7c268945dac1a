# Release 1.5: the part shift for each row of the pair inverses as an ECO
# with twelve new scan flops on release 1.4's final database. The design is
# the copy that make rowshift-copy writes, and the netlist that sign-off
# compares the layout with is that copy's synthesis.
include = ["signoff/det_slice.limits.toml", "signoff/det_slice.power.toml", "signoff/det_slice.common.toml"]
design = "build/rowshift/signoff.json"

[files]
synth = "build/rowshift/build/det_slice/1_synth.v"
odb = "build/det_slice/11_rowshift.odb"
gds = "build/det_slice/11_rowshift.gds"

# FROZEN
[frozen]
start = "build/det_slice/10_clamp.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "u_core.u_recip.len_row_i[0]_reg", "u_core.u_recip.len_row_i[1]_reg",
  "u_core.u_recip.len_row_i[2]_reg", "u_core.u_recip.len_row_i[3]_reg",
  "u_core.u_recip.len_row_i[4]_reg", "u_core.u_recip.len_row_i[5]_reg",
  "u_core.u_recip.len_row_j[0]_reg", "u_core.u_recip.len_row_j[1]_reg",
  "u_core.u_recip.len_row_j[2]_reg", "u_core.u_recip.len_row_j[3]_reg",
  "u_core.u_recip.len_row_j[4]_reg", "u_core.u_recip.len_row_j[5]_reg",
]
reason = "the twelve flops of the two row lengths are new sinks of len_max's clock leaf; the tree's cells, places and other sinks are kept"

# GOALS
# 148 gates of eco/row_shift_logic.sv as mapped, five buffers on the bits
# of n, two gates behind release 1.4's branch selects and 12 flops, 167 in
# all. The planned nets are their 167 new ones and about 50 that gain or
# lose a pin: 20 found nets and 12 flop outputs that the new gates read,
# the two branch selects, the clock leaf and scan enable of the new flops
# and the 12 chain nets that they join. The router may move about half as
# many neighbours again (release 1.3 rerouted 103 nets for 71 planned).
[[goal]]
figure = "cells_added"
max = 175

[[goal]]
figure = "nets_rerouted"
max = 350
