source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 6_cts
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]

# The tree stage leaves only the top of the core_clk tree as clock nets, and
# they must keep to M6 and M7, where their spacing rule applies.
set_routing_layers -signal $signal_layers -clock M6-M7

# GLOBAL ROUTE
# The kit's 25% reduction on M2 to M5, and none on M6 and M7, where the
# top's spacing rule takes three tracks beside the straps (flow/cts.tcl). A
# global route that cannot remove its overflow stops the stage here, before
# any detailed routing, and so does a top net without its rule in the
# database (Makefile).
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0
global_route -congestion_report_file $report_dir/7_route.congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# Wires now follow their routes, which are longer than the placement
# estimate. Slew, load, setup and hold are repaired once more, and the cells
# that this adds are legalized and routed incrementally. Slew and load keep
# a margin, because detailed routes came out longer than their global
# routes and left 294 pins over the limit. Hold is repaired in both modes.
# Its margin stays at 10 ps: on the first pass the extracted hold slack of
# the worst endpoints came out 10 to 22 ps better than on global routes.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_route.congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin
uplevel #0 [list source $flow_root/constraints/shift.sdc]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
read_constraints
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_route.congestion_timing.rpt
global_connect

estimate_parasitics -global_routing
set timing_report $report_dir/7_route.grt_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -digits 1 > $timing_report
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -digits 1 >> $timing_report
puts "global route timing:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
write_db $design_dir/7_grt.odb
