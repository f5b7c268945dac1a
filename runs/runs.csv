run,netlist_cells,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,hold_cells,hold_area_um2,record
gpl-timing-routability,93336,5_place,-300.4,-600942,-19.4,0,not run,28855,not recorded,not recorded,gpl-modes.rst
gpl-timing-only,93336,5_place,-400.2,-540979,-19.4,0,not run,28463,not recorded,not recorded,gpl-modes.rst
place-96k,96163,5_place,-31.8,-198.4,-19.5,0,not run,27746,not recorded,not recorded,gpl-modes.rst
place-96k-gpl-legalized,96163,5_place,-31.8,-198.4,-19.5,not run,not run,27746,not recorded,not recorded,gpl-legal.rst
ci-place-3b3754b,95920,5_place,-32.5,-666.5,-19.6,not run,not run,27753,not recorded,not recorded,ci-place.rst
cts-first,96163,6_cts,0.4,not run,4.0,not run,not run,not run,not recorded,not recorded,cts-first.rst
full-pass-cts,95920,6_cts,-480.2,-164184.7,-175.5,not run,not run,29013,3819,389.8,full-pass.rst
full-pass-grt,95920,7_grt,-165.5,-15133.0,-48.0,0,not run,29071,not recorded,not recorded,full-pass.rst
full-pass-route,95920,7_route,-196.0,-13044.0,-26.5,0,0,29282,not recorded,not recorded,full-pass.rst
full-pass-final,95920,8_final,-9.5,-12.9,-29.8,0,pass,29282,5629,572.0,full-pass.rst
place-regions,96389,4_gpl,not run,not run,not run,not run,not run,not run,not run,not run,place-regions.rst
pdn-macro-ir,96389,3_pdn,not run,not run,not run,not run,not run,not run,not run,not run,pdn-macro-ir.rst
cts-levels,96389,6_cts,-185.3,-42785.1,-1.5,not run,not run,28851,3585,365.9,cts-levels.rst
eco-route-2,95920,8_eco route iteration 2,-196.0,not run,5.0,not run,6263 after iteration 1,not run,not recorded,not recorded,eco-route.rst
cts-capacity,96389,6_cts,-9.8,-16.3,1.8,0,not run,29055,3647,372.2,cts-capacity.rst
grt-capacity,96389,7_grt,-0.9,-0.9,3.9,0,not run,not recorded,not recorded,not recorded,cts-capacity.rst
route-capacity,96389,7_route,-19.8,-150.9,-31.4,0,0 markers,29140,not recorded,not recorded,cts-routed.rst
cts-repeaters-b,96389,6_cts,-74.2,-7880.3,-14.5,0,not run,29380,3840,391.9,cts-routed.rst
cts-repeaters-c,96389,6_cts (stopped in balancing),not run,not run,not run,0,not run,not recorded,not recorded,not recorded,cts-routed.rst
eco-final-1,96389,8_final,0.7,0.0,-3.6,0,0 markers,29154,3924,400.1,eco-route.rst
eco-final-2,96389,8_final,0.06,0.0,12.0,0,0 markers,29422,6548,667.9,eco-route.rst
eco-final-4,96389,8_final,-15.4,not recorded,5.1,0,0 markers,not recorded,2845 (ECO),288.9 (ECO),eco-route.rst
eco-final-5,96389,8_final,0.1,not recorded,-2.7,0,0 markers,not recorded,2767 (ECO),282.6 (ECO),eco-route.rst
eco-final-6,96389,8_final,0.30,0.0,-1.7,0,0 markers,not recorded,2795 (ECO),285.8 (ECO),eco-route.rst
eco-final-7,96389,8_final,0.30,0.0,5.3,0,0 markers,not recorded,2795 (ECO),285.8 (ECO),eco-route.rst
cts-trial-5,96389,6_cts trial (before balancing),not run,not run,not run,0 (GRT-0273),not run,not recorded,not run,not run,cts-spine-h.rst
cts-trial-7,96389,6_cts trial (route check failed),not run,not run,not run,0,not run,not recorded,not run,not run,cts-spine-h.rst
cts-trial-13,96389,6_cts trial (before balancing),not run,not run,not run,0,not run,not recorded,not run,not run,cts-spine-h.rst
cts-trial-16,96389,6_cts trial (before balancing),not run,not run,not run,0,not run,not recorded,not run,not run,cts-spine-h.rst
cts-spine-h,96389,6_cts,-1.7,-3.0,-17.2,0,not run,29036,3291,335.9,cts-spine-h.rst
grt-spine-h,96389,7_grt,-1.6,-2.4,9.5,0,not run,29106,not recorded,not recorded,eco-route.rst
route-spine-h,96389,7_route,-8.0,-8.0,-3.6,0,0 markers,not recorded,not recorded,not recorded,eco-route.rst
eco-final-8,96389,8_final,4.5,0.0,6.4,0,0 markers,not recorded,2990 (ECO),305.8 (ECO),eco-route.rst
eco-final-9,96389,8_final,0.5,0.0,5.5,0,0 markers,not recorded,2997 (ECO),306.6 (ECO),eco-route.rst
eco-final-10,96389,8_final,0.21,0.0,7.2,0,0 markers,16179,6479 (2995 by the ECO),661.4,release-1.2.rst
relax-model-study,not recorded,model,not recorded,not recorded,not recorded,not recorded,not run,not recorded,not recorded,not recorded,relaxation-model.rst
relax-1,96389,9_relax,0.2,0.0,7.2,0,0 markers,not recorded,6479,661.4,relax-eco.rst
relax-2,96389,9_relax,0.2,0.0,7.2,0,0 markers,16182,6479,661.4,relax-eco.rst
release-1.3,96267,9_relax,0.21,0.0,7.2,0,0 markers,16182,6479,661.4,release-1.3.rst
contraction-model-study,not recorded,model,not recorded,not recorded,not recorded,not recorded,not run,not recorded,not recorded,not recorded,contraction-model.rst
clamp-1,95925,10_clamp cells,-52.1 (estimate at s_hold),not recorded,not recorded,not recorded,not run,not recorded,not recorded,not recorded,clamp-eco.rst
clamp-2,95925,10_clamp,0.2,0.0,7.2,0,0 markers,not recorded,6479,661.4,clamp-eco.rst
clamp-3,95925,10_clamp,0.2,0.0,7.2,0,0 markers,not recorded,6479,661.4,release-1.4.rst
rowshift-model-study,not recorded,model,not recorded,not recorded,not recorded,not recorded,not run,not recorded,not recorded,not recorded,row-shift-model.rst
rowshift-1,96310,11_rowshift cells,not recorded (stopped on the chain stitch),not recorded,not recorded,not recorded,not run,not recorded,not recorded,not recorded,row-shift-eco.rst
rowshift-2,96310,11_rowshift cells,-28.9 (estimate at len_row_i),not recorded,7.2,not recorded,not run,not recorded,not recorded,not recorded,row-shift-eco.rst
rowshift-3,96192,11_rowshift cells,0.2 (7.6 at s_hold; estimate),not recorded,7.2,not recorded,not run,not recorded,not recorded,not recorded,row-shift-eco.rst
rowshift-4,96192,11_rowshift,0.2,0.0,7.2,0,0 markers,not recorded,6479,661.4,row-shift-eco.rst
release-1.4,95908,10_clamp,0.215,0.0,7.18,0,0 markers,16184,6479,661.4,release-1.4.rst
release-1.5,96175,11_rowshift,0.215,0.0,7.18,0,0 markers,16205,6479,661.4,release-1.5.rst
gating-1,96128,12_gating,0.3,0.0,-4.2,0,0 markers,not recorded,3929,not recorded,gating-eco.rst
gating-hold-1,96128,13_gating_hold,1.1,0.0,1.4,0,0 markers,not recorded,3937,401.8,gating-eco.rst
release-1.6,96128,13_gating_hold,1.07,0.0,1.39,0,0 markers,15952,3937,401.8,release-1.6.rst
r2-place-1,96039,5_place (first form of the slot-rule mend),-35.2,-755.1,-19.6,not run,not run,27833,0,0,cts-crossings.rst
r2-place-2,96361,5_place,-130.8,-4708.5,-19.5,not run,not run,27875,0,0,cts-crossings.rst
r2-cts-1,96039,6_cts (stopped on the rule check: GRT-0273 on two top nets),-4.2,-19.3,0.2,0 after the rule was dropped,not run,29011,3157,322.2,cts-crossings.rst
r2-cts-2,96361,6_cts (stopped on the route check: clock_h1_1_net 241.7 um for 167.6 planned),not recorded,not recorded,not recorded,0,not run,not recorded,not recorded,not recorded,cts-crossings.rst
r2-cts-3,96361,6_cts (stopped in legalization: DPL-0033; H level 1 69.7 ps),not recorded,not recorded,not recorded,0,not run,not recorded,not recorded,not recorded,cts-crossings.rst
r2-cts-4,96361,6_cts,-16.0,-227.0,-4.2,0 after the rule was dropped from two routes,not run,29084,3364,343.3,cts-crossings.rst
r2-grt-1,96361,7_grt,0.2,0.0,9.1,0,not run,not recorded,not recorded,not recorded,cts-crossings.rst
r2-route-1,96361,7_route,-25.5,-61.1,-8.1,0,0 markers,not recorded,3622,not recorded,cts-crossings.rst
r2-eco-1,96361,8_eco (margin 15 ps; stopped in its route; before routing),-21.3,not recorded,15.0,not run,not run,not recorded,about 6120 (3622 - 387 + 2853 + 32 from the log),not recorded,release-2.0.rst
r2-eco-2,96361,8_eco_route (margin 10 ps),-30.5,not recorded,-3.9,0,0 markers,not recorded,3279,not recorded,release-2.0.rst
r2-final-1,96361,8_final (on r2-eco-2),0.3,0.0,3.1,0,1 V1.S.2 marker in sign-off's drc,15916,3279,334.7,release-2.0.rst
r2-vias-1,96361,8_vias,-30.6,not recorded,-5.0,0,0 markers and 0 V1 pairs,not recorded,3279,334.7,release-2.0.rst
release-2.0,96361,8_final,0.31,0.0,3.74,0,0 markers,15916,3279,334.7,release-2.0.rst
release-2.0-rebuild,96361,8_final (rebuilt from an empty build folder at 694c232),0.31,0.0,3.74,0,0 markers,15916,3279,334.7,release-2.0.rst
