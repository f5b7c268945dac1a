source [file join [file dirname [info script]] common.tcl]

set start [clock seconds]
proc elapsed {} {
  return [format "%.1f min" [expr {([clock seconds] - $::start) / 60.0}]]
}

# The ECO stage (flow/eco.tcl) added cells on the routed database and
# routed it again.
set openroad [info nameofexecutable]
set channel [open $design_dir/8_eco.attempts r]
set attempt [string trim [read $channel]]
close $channel

# flow/eco_swaps.tcl finds the setup ECO's flavour swaps on the routed ECO
# database. It extracts that database in its own session, because
# extraction here would rewrite the wires ahead of the output.
exec $openroad -no_init -no_splash -exit $flow_root/flow/eco_swaps.tcl >@ stdout 2>@ stderr

set ::clock_tree_built 1
load_stage 8_vias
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

proc worst_slack {delay scene} {
  set worst INF
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "INF" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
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
set open [open_nets]
if {$open > 0} {
  error "eco route: $open signal nets have no wires"
}

# ECO TIMING
foreach corner {slow fast} {
  read_spef -corner $corner $design_dir/8_vias.spef
}
puts "after the hold and slew ECO: [violations]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SETUP ECO
# Setup is repaired by flavour swaps alone, which move no cell and need no
# new wire, so they are applied here with odb alone.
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
if {$open > 0} {
  error "$open signal nets have no wires after the flavour swaps"
}
puts "eco: $swaps cells swapped to a faster flavour"
puts "after the swaps: [violations]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SLEW AND HOLD SWAPS
# What the route left over the slew limit or under the hold target is
# mended by flavour swaps too (flow/eco_hold_swaps.tcl). A slower flavour
# goes only where the cell's setup slack in func stays above the margin.
source $flow_root/flow/eco_hold_swaps.tcl
set ::extra_swaps {}
set slew_swaps [swap_for_slew 20.0]
set hold_swaps [swap_for_hold 3.0 30.0]
set open [open_nets]
if {$open > 0} {
  error "$open signal nets have no wires after the slew and hold swaps"
}
puts "eco: $slew_swaps swaps for slew, $hold_swaps for hold"
puts "after the slew and hold swaps: [violations]"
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

set func_figures [list [worst_slack max slow] [worst_slack min fast] [worst_slack min slow]]

uplevel #0 [list source $flow_root/constraints/shift.sdc]
unset_case_analysis [get_ports scan_en]
set shift_figures [list [worst_slack min fast] [worst_slack min slow]]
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

set channel [open $design_dir/8_eco.cells r]
set eco_cells [split [string trim [read $channel]] \n]
close $channel
set eco_area 0.0
foreach name $eco_cells {
  set master [[$block findInst $name] getMaster]
  set eco_area [expr {$eco_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set markers 0
if {[file exists $report_dir/8_eco.drc.rpt]} {
  set channel [open $report_dir/8_eco.drc.rpt r]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts [format "eco summary: %d cells added (%.1f um2), %d router markers, %d route attempts, %d swaps for setup, %d for slew, %d for hold" \
  [llength $eco_cells] $eco_area $markers $attempt $swaps $slew_swaps $hold_swaps]
puts [format "eco summary: func setup SS %s, hold FF %s, hold SS %s; shift hold FF %s, hold SS %s (ps)" \
  {*}$func_figures {*}$shift_figures]
puts "eco summary: [violations], stage time [elapsed]"
