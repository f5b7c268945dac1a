source [file join [file dirname [info script]] .. flow common.tcl]

set ::clock_tree_built 1
set stage $::env(ECO_STAGE)
set start_stage $::env(ECO_START)
load_stage ${stage}_route
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc violations {} {
  return [dict create \
    setup [expr {[sta::worst_slack_cmd max] < 0}] \
    hold [expr {[sta::worst_slack_cmd min] < 0}] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
}

proc worst_slack {delay scene {through {}}} {
  set worst INF
  set args [list -path_delay $delay -scenes $scene -group_path_count 1]
  if {$through ne ""} {
    lappend args -through $through
  }
  foreach path [find_timing_paths {*}$args] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# UNMOVED WIRES
# Nets whose shapes the route left as they were take their wires from the
# start database, encoding and all, so that only moved nets differ.
set channel [open $design_dir/$stage.same r]
set same_nets [split [string trim [read $channel]] \n]
close $channel
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $design_dir/$start_stage.odb
set start_block [[$start_db getChip] getBlock]
set restored 0
foreach name $same_nets {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  set start_net [$start_block findNet $name]
  if {$net eq "NULL" || $start_net eq "NULL" || [$start_net getWire] eq "NULL"} {
    error "$stage: no wire to restore for $name"
  }
  odb::dbWire_destroy [$net getWire]
  [odb::dbWire_create $net] append [$start_net getWire]
  incr restored
}
odb::dbDatabase_destroy $start_db
puts "$stage: $restored nets take their start wires again"

# SWAPS
set channel [open $design_dir/$stage.swaps r]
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
    error "$stage: cannot apply $line"
  }
  set old [$inst getMaster]
  if {[$master getWidth] != [$old getWidth] || [$master getHeight] != [$old getHeight]} {
    error "$stage: $name would change footprint from [$old getName] to $master_name"
  }
  $inst swapMaster $master
  incr swaps
}
puts "$stage: $swaps cells swapped to a faster flavour"

# FILL
# Fill takes the ECO's name, so that each round's fill is told apart.
set fill_prefix [string toupper [regsub {^[0-9]+_} $stage {}]]_FILL_
filler_placement -prefix $fill_prefix {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# OUTPUT
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $design_dir/$stage.odb
write_def $design_dir/$stage.def

# REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $design_dir/$stage.spef
foreach corner {slow fast} {
  read_spef -corner $corner $design_dir/$stage.spef
}
set channel [open $design_dir/$stage.cells r]
set new_cells [split [string trim [read $channel]] \n]
close $channel
set new_outputs {}
foreach name $new_cells {
  lappend new_outputs $name/Y
}
set timing_report $report_dir/$stage.timing.rpt
report_checks -path_delay max -scenes slow -through [get_pins $new_outputs] -group_path_count 5 \
  -fields {slew capacitance input_pin fanout} -digits 1 > $timing_report
report_checks -path_delay min -scenes fast -through [get_pins $new_outputs] -digits 1 >> $timing_report
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -digits 1 >> $timing_report
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -violators >> $timing_report

set new_slack [worst_slack max slow [get_pins $new_outputs]]
puts "$stage final, func: [violations]"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
set func_setup [worst_slack max slow]
set func_hold [worst_slack min fast]

uplevel #0 [list source $flow_root/constraints/shift.sdc]
unset_case_analysis [get_ports scan_en]
puts "$stage final, shift with scan_en free:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set shift_hold [worst_slack min fast]
read_constraints

set area 0.0
foreach name $new_cells {
  set master [[$block findInst $name] getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "$stage summary: %d cells added (%.2f um2), %d swaps; worst setup through the new cells %.1f ps at SS" \
  [llength $new_cells] $area $swaps $new_slack]
puts [format "$stage summary: func setup %.1f ps, hold %.1f ps; shift hold %.1f ps; %s" \
  $func_setup $func_hold $shift_hold [violations]]
