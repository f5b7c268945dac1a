source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 7_route
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
set rcx_rules $env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
define_process_corner -ext_model_index 0 X

proc extract {name} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $::design_dir/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::design_dir/$name.spef
  }
}

proc violations {} {
  return [dict create \
    setup [expr {[sta::worst_slack_cmd max] < 0}] \
    hold [expr {[sta::worst_slack_cmd min] < 0}] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
}

# Signal nets with two or more pins and no wires.
proc open_nets {} {
  set open 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr open
    }
  }
  return $open
}
set open_routed [open_nets]
puts "routed design: $open_routed signal nets without wires"

# ROUTED TIMING
# The route stage's extraction of this same database. Extraction in this
# session would rewrite the wires ahead of any detailed route.
foreach corner {slow fast} {
  read_spef -corner $corner $design_dir/7_route.spef
}
puts "routed design: [violations]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ECO
# Setup is repaired by flavour swaps alone, which move no cell and need no
# new wire. flow/eco_swaps.tcl finds them in a session of its own and lists
# them, and they are applied here to the routed database with odb alone.
# An ECO that adds cells needs an incremental detailed route. The first
# pass tried one (test_mode buffered, repair_design, setup and hold repair,
# 609 nets rerouted), and the router stopped 22 minutes into its first
# iteration on pins with no access point on nets that the ECO had not
# touched ([ERROR DRT-1231] on u_core.u_gram_hi.wdata_q[8]_reg/SE and two
# more). Hold, test_mode's slew and the rest stay as the route left them.
exec [info nameofexecutable] -no_init -no_splash -exit $flow_root/flow/eco_swaps.tcl >@ stdout 2>@ stderr
set channel [open $design_dir/8_final.swaps r]
set swap_list [split [string trim [read $channel]] \n]
close $channel
set swaps 0
foreach line $swap_list {
  if {$line eq ""} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco: cannot apply $line"
  }
  set old [$inst getMaster]
  if {[$master getWidth] != [$old getWidth] || [$master getHeight] != [$old getHeight]} {
    error "eco: $name would change footprint from [$old getName] to $master_name"
  }
  $inst swapMaster $master
  incr swaps
}
set open [open_nets]
if {$open != $open_routed} {
  error "$open signal nets have no wires after the flavour swaps, $open_routed before"
}
puts "eco: $swaps cells swapped to a faster flavour"
puts "after the swaps: [violations]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# FILL
# The sign-off DRC wants every row filled. Fill cells carry only the rails,
# which the grid's followpins already draw. The placer matches each gap's
# threshold-voltage implant, so every flavour's fill is offered
# ([ERROR DPL-0050] No fillers found for RVTN with the LVT ones alone).
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# OUTPUT
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $design_dir/8_final.odb
write_def $design_dir/8_final.def

# REPORTS
extract 8_final
set timing_report $report_dir/8_final.timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack \
  -fields {slew capacitance input_pin fanout} -digits 1 > $timing_report
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -violators >> $timing_report
puts "final design, func: [violations]"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

uplevel #0 [list source $flow_root/constraints/shift.sdc]
unset_case_analysis [get_ports scan_en]
puts "final design, shift with scan_en free:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -digits 1 >> $timing_report
read_constraints

report_design_area
set cells 0
set slvt 0
set hold_count 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "cells: %d, SLVT %d (%.1f%%, limit 28%%), hold cells %d (%.1f um2)" $cells $slvt \
  [expr {100.0 * $slvt / $cells}] $hold_count $hold_area]
