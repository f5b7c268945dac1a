# Release 1.4: the scaled clamp of the pair inverses as an ECO on release
# 1.3's final database. The design is the copy that make clamp-copy writes.
include = ["signoff/det_slice.limits.toml", "signoff/det_slice.power.toml", "signoff/det_slice.common.toml"]
design = "build/clamp/signoff.json"

[files]
synth = "build/clamp/build/det_slice/1_synth.v"
odb = "build/det_slice/10_clamp.odb"
gds = "build/det_slice/10_clamp.gds"

# FROZEN
[frozen]
start = "build/det_slice/9_relax.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# GOALS
# 19 gates: ten for len(m) - 11, two drivers of the branch select, one AO32
# for each of s_hold's bits 0 to 5 and one gate for its sign bits. The
# planned nets are their 19 outputs and the 14 nets that gain or lose a pin
# (6 of len_max, the branch net and 7 of the old s), 33 in all, and the
# router may move about as many neighbours to fit them in (release 1.3
# moved 32 for 71 planned).
[[goal]]
figure = "cells_added"
max = 24

[[goal]]
figure = "nets_rerouted"
max = 80
