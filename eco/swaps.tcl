# Flavour swaps for the paths that the new cells lengthen, found in a
# session that writes no database, since repair_timing's incremental global
# route rips up the wires of the nets that it touches. finish.tcl
# applies them to the routed database with odb alone.
source [file join [file dirname [info script]] .. flow common.tcl]

set ::clock_tree_built 1
set stage $::env(ECO_STAGE)
load_stage ${stage}_route
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $design_dir/${stage}_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $design_dir/${stage}_route.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set channel [open $design_dir/$stage.cells r]
set new_outputs {}
foreach name [split [string trim [read $channel]] \n] {
  lappend new_outputs $name/Y
}
close $channel
report_checks -path_delay max -scenes slow -through [get_pins $new_outputs] -digits 1 \
  -fields {slew capacitance input_pin fanout}

# SETUP
# Only the cells of failing paths change, and only to a faster flavour of
# the same footprint, which needs no new wire.
set swap_file $design_dir/$stage.swaps
set channel [open $swap_file.tmp w]
if {[sta::worst_slack_cmd max] < 0} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_timing -setup -sequence vt_swap -repair_tns 100
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      error "$stage swaps: repair_timing added $name"
    }
    set old [dict get $before $name]
    set master [$inst getMaster]
    if {[$master getName] eq $old} {
      continue
    }
    set original [[ord::get_db] findMaster $old]
    if {[$master getWidth] != [$original getWidth] || [$master getHeight] != [$original getHeight]} {
      set fast [[ord::get_db] findMaster [regsub {_(L|R|SL)$} $old _SL]]
      if {$fast eq "NULL" || [$fast getWidth] != [$original getWidth]} {
        continue
      }
      set master $fast
    }
    puts $channel [list $name [$master getName]]
    puts "$stage swaps: $name $old -> [$master getName]"
  }
  if {[llength [$block getInsts]] != [dict size $before]} {
    error "$stage swaps: repair_timing removed cells"
  }
}
close $channel
file rename -force $swap_file.tmp $swap_file
