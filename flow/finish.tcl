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

proc router_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report r]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# ROUTED TIMING
# The route stage's extraction of this same database. Extraction in this
# session would rewrite the wires ahead of the ECO's detailed route: after it,
# the first run's incremental route counted 1,661,600 violations 30% into
# its first iteration, against 9,214 for the whole design's first route.
foreach corner {slow fast} {
  read_spef -corner $corner $design_dir/7_route.spef
}
set found [violations]
puts "routed design: $found"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ECO
# One round of repair on the extracted wires for what routing left:
# slew, load, setup and hold. Only the nets of new, resized or moved cells
# lose their wires and are routed again.
set eco 0
dict for {kind count} $found {
  if {$count > 0} {
    set eco 1
  }
}
if {$eco} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental

  # test_mode reaches the SRAM wrappers' gates and clock gates across the
  # die from its port with no buffer, 1.9 to 2.8 ns of slew at the slow
  # corner. repair_design skips an input under case analysis, so the port
  # gets a buffer by hand and the case analysis is lifted while the net's
  # tree is built, as the tree stage does for scan_en.
  set test_box [[lindex [[$block findBTerm test_mode] getBPins] 0] getBBox]
  insert_buffer -net test_mode -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list [expr {([$test_box xMin] + [$test_box xMax]) / 2.0 / $dbu}] 1.0] \
    -buffer_name test_mode_port
  unset_case_analysis [get_ports test_mode]
  repair_design
  read_constraints
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin 5
  detailed_placement

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets to route again"
  global_route -end_incremental -congestion_report_file $report_dir/8_final.congestion.rpt
  global_connect

  set drc_report $report_dir/8_final.drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  set markers [router_markers $drc_report]
  puts "router DRC markers after the ECO: $markers"
  if {$markers > 0} {
    puts "WARNING: the ECO's detailed route left $markers DRC markers"
  }
  if {[check_antennas -report_file $report_dir/8_final.antenna.rpt] > 0} {
    error "nets break antenna rules after the ECO"
  }
}

# FILL
# The sign-off DRC wants every row filled. Fill cells carry only the rails,
# which the grid's followpins already draw.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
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
