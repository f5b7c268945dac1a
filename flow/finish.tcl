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
# Setup is repaired by flavour swaps alone. A cell's LVT, RVT and SLVT
# flavours share footprint and pins, so no cell moves and every wire stays.
# An ECO that adds cells needs an incremental detailed route. The first
# pass tried one (test_mode buffered, repair_design, setup and hold repair,
# 609 nets rerouted), and the router stopped 22 minutes into its first
# iteration on pins with no access point on nets that the ECO had not
# touched ([ERROR DRT-1231] on u_core.u_gram_hi.wdata_q[8]_reg/SE and two
# more). Hold, test_mode's slew and the rest stay as the route left them.
set swaps 0
if {[sta::worst_slack_cmd max] < 0} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  # The global router's callbacks on each swap need its incremental mode,
  # or the swap crashes (signal 11 in grt::GlobalRouter::addDirtyNet). The
  # global routes that it renews are not used again.
  global_route -start_incremental
  repair_timing -setup -sequence vt_swap -repair_tns 100
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      error "the flavour swaps added $name"
    }
    set old [dict get $before $name]
    set master [$inst getMaster]
    if {[$master getName] ne $old} {
      # The move may also pick a larger size, which would need new wires:
      # such a cell takes its own size in SLVT instead.
      set original [[ord::get_db] findMaster $old]
      if {[$master getWidth] != [$original getWidth] || [$master getHeight] != [$original getHeight]} {
        set fast [[ord::get_db] findMaster [regsub {_(L|R|SL)$} $old _SL]]
        if {$fast eq "NULL" || [$fast getWidth] != [$original getWidth]} {
          set fast $original
        }
        puts "eco: $name takes [$fast getName], not [$master getName]"
        $inst swapMaster $fast
      }
      if {[[$inst getMaster] getName] ne $old} {
        incr swaps
      }
    }
  }
  if {[llength [$block getInsts]] != [dict size $before]} {
    error "the flavour swaps removed cells"
  }
  global_route -end_incremental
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
