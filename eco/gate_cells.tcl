set stage 12_gating
set start_stage 11_rowshift
source [file join [file dirname [info script]] cells.tcl]

# MACRO CLOCK GATES
# Each macro clock pin has a BUFx16f leaf driver of its own. An ICGx8DC
# takes its place on the same branch net, gated by the enable net on the
# macro's own pin (ce_in, or wen_in and ren_in of a register file), with the
# test enable of the wrapper's other gates. Both have about the same delay
# at this load, so the pin keeps its arrival.
set gate_master ICGx8DC_ASAP7_75t_SL
set enable_pins {clk ce_in wclk wen_in rclk ren_in}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return ""
  }
  error "$::stage: [$net getName] has no driver"
}

proc wrapper_test_enable {wrapper} {
  foreach inst [$::block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string first "$wrapper." [$inst getName]] == 0} {
      return [pin_net $inst SE]
    }
  }
  error "$::stage: no clock gate in $wrapper"
}

set gates {}
set leaf_drivers {}
foreach macro [$block getInsts] {
  if {![string match fake* [[$macro getMaster] getName]]} {
    continue
  }
  set wrapper [regsub {\.u_macro$} [$macro getName] {}]
  set test_enable [wrapper_test_enable $wrapper]
  foreach {clock_pin enable_pin} $enable_pins {
    set clock_iterm [$macro findITerm $clock_pin]
    if {$clock_iterm eq "NULL"} {
      continue
    }
    set leaf_net [$clock_iterm getNet]
    set leaf [driver_of $leaf_net]
    if {![regexp {^clock_macro_([0-9]+)$} [$leaf getName] match index] ||
        [[$leaf getMaster] getName] ne "BUFx16f_ASAP7_75t_SL"} {
      error "$stage: [$macro getName]/$clock_pin is driven by [$leaf getName]"
    }
    set clock_net [pin_net $leaf A]
    set enable_net [pin_net $macro $enable_pin]
    set location [$leaf getLocation]
    lappend leaf_drivers [$leaf getName]
    odb::dbInst_destroy $leaf

    set gate [add_cell clock_gate_macro_$index $gate_master $location]
    connect $gate CLK $clock_net
    connect $gate GCLK $leaf_net
    connect $gate ENA $enable_net
    connect $gate SE $test_enable
    lappend gates $gate
    puts "$stage: [$macro getName]/$clock_pin on [$gate getName], clock [$clock_net getName],\
      enable [$enable_net getName], test enable [$test_enable getName]"
  }
}
if {[llength $gates] != 19} {
  error "$stage: [llength $gates] macro clock pins found, 19 expected"
}

# FILL WINDOWS
# A gate is 1.4 um wider than the buffer that it replaces, and beside the
# register files the rows have no such gap within a few microns.
set removed_fill {}
foreach gate $gates {
  lappend removed_fill {*}[clear_fill [list $gate] 12]
}
global_route -start_incremental

# HOLD CELLS
# The final ECO repaired hold with 15 ps of margin at FF, and the new gates
# move the macro pins' arrivals, so delay cells are taken out where the
# worst hold path through them keeps HOLD_MARGIN after losing their delay.
# A chain is a run of delay cells each of whose outputs feeds only the
# next. Its paths are the same at every cell, so the slack of its worst
# path, less the delay already removed above it, is shared out from its
# last cell upwards. Func and shift both count, the latter with scan_en
# free as in the tree stage.
set hold_margin 10.0
if {[info exists ::env(HOLD_MARGIN)]} {
  set hold_margin $::env(HOLD_MARGIN)
}
proc is_delay_cell {inst} {
  if {$inst eq ""} {
    return 0
  }
  return [string match HB*xp67_* [[$inst getMaster] getName]]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_of {inst pin} {
  return [get_pins "[$inst getName]/$pin"]
}

set delay_cells {}
foreach inst [$block getInsts] {
  if {[is_delay_cell $inst]} {
    lappend delay_cells $inst
  }
}

# Delay at FF and slack of each cell, func first.
array set cell_slack {}
array set cell_delay {}
foreach inst $delay_cells {
  set in [pin_of $inst A]
  set out [pin_of $inst Y]
  set rise [expr {[get_property $out arrival_min_rise] - [get_property $in arrival_min_rise]}]
  set fall [expr {[get_property $out arrival_min_fall] - [get_property $in arrival_min_fall]}]
  set cell_delay($inst) [expr {max($rise, $fall)}]
  set cell_slack($inst) [get_property $out slack_min]
}
uplevel #0 [list source $flow_root/constraints/shift.sdc]
unset_case_analysis [get_ports scan_en]
foreach inst $delay_cells {
  set cell_slack($inst) [expr {min($cell_slack($inst), [get_property [pin_of $inst Y] slack_min])}]
}
read_constraints

# Chains, from each head down.
set chains {}
foreach inst $delay_cells {
  set driver [driver_of [pin_net $inst A]]
  if {[is_delay_cell $driver] && [llength [loads_of [pin_net $driver Y]]] == 1} {
    continue
  }
  set chain [list $inst]
  while {1} {
    set loads [loads_of [pin_net [lindex $chain end] Y]]
    if {[llength $loads] != 1 || ![is_delay_cell [[lindex $loads 0] getInst]]} {
      break
    }
    lappend chain [[lindex $loads 0] getInst]
  }
  lappend chains $chain
}

# Upstream chains first, since their removed delay comes off every chain
# below them.
array set chain_of {}
foreach chain $chains {
  set chain_of([lindex $chain end]) $chain
}
array set above {}
set removed_cells {}
set touched_nets {}
set pending $chains
while {[llength $pending] > 0} {
  set waiting {}
  foreach chain $pending {
    set driver [driver_of [pin_net [lindex $chain 0] A]]
    set upstream 0.0
    if {[is_delay_cell $driver]} {
      if {![info exists above($driver)]} {
        lappend waiting $chain
        continue
      }
      set upstream $above($driver)
    }
    set slack INF
    foreach inst $chain {
      set slack [expr {min($slack, $cell_slack($inst))}]
    }
    set budget [expr {$slack - $hold_margin - $upstream}]
    set removed 0.0
    foreach inst [lreverse $chain] {
      if {$removed + $cell_delay($inst) > $budget} {
        break
      }
      set removed [expr {$removed + $cell_delay($inst)}]
      lappend removed_cells $inst
    }
    set above([lindex $chain end]) [expr {$upstream + $removed}]
  }
  if {[llength $waiting] == [llength $pending]} {
    error "$stage: delay cell chains in a loop"
  }
  set pending $waiting
}
puts [format "$stage: %d of %d delay cells in %d chains are taken out at a hold margin of %.1f ps" \
  [llength $removed_cells] [llength $delay_cells] [llength $chains] $hold_margin]

# A removed cell's loads move to its input net, which gets a new route.
set removed_names {}
set touched_names {}
foreach inst $removed_cells {
  set in_net [pin_net $inst A]
  set out_net [pin_net $inst Y]
  if {[llength [$out_net getBTerms]] > 0} {
    error "$stage: [$inst getName] drives a port"
  }
  foreach iterm [loads_of $out_net] {
    $iterm disconnect
    $iterm connect $in_net
  }
  lappend removed_names [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  lappend touched_names [$in_net getName]
}
set channel [open $design_dir/$stage.removed w]
puts $channel [join [lsort -dictionary $removed_names] \n]
close $channel

# REPAIR
# Hold is repaired again at the same margin in both modes, for endpoints
# that the gates' arrivals or the removals left short.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set hold_masters [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
unset_dont_use $hold_masters
repair_timing -hold -hold_margin $hold_margin
uplevel #0 [list source $flow_root/constraints/shift.sdc]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
read_constraints
set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend repair_cells $inst
    lappend new_cells $inst
  }
}
puts "$stage: hold repair added [llength $repair_cells] cells"

foreach name [lsort -unique $touched_names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
legalize_and_release

# ESTIMATE
# Old nets keep the start's extraction and new or merged ones have no wire
# yet, so these figures are optimistic by the new wires' load.
set gate_enables {}
set gate_outputs {}
foreach gate $gates {
  lappend gate_enables [pin_of $gate ENA]
  lappend gate_outputs [pin_of $gate GCLK]
}
report_checks -path_delay max -scenes slow -to $gate_enables -group_path_count 3 -digits 1
report_checks -path_delay min -scenes fast -to $gate_enables -group_path_count 3 -digits 1
set macro_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *] -filter "direction == input"]
report_checks -path_delay min -scenes fast -to $macro_inputs -group_path_count 5 -digits 1
report_checks -path_delay max -scenes slow -to $macro_inputs -group_path_count 5 -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The shared stage scripts report through the new cells' Y pins, so the
# gates are listed on their own.
set channel [open $design_dir/$stage.gates w]
foreach gate $gates {
  puts $channel [$gate getName]
}
close $channel
set channel [open $design_dir/$stage.leaf_drivers w]
puts $channel [join $leaf_drivers \n]
close $channel
set kept {}
foreach inst $new_cells {
  if {$inst ni $gates} {
    lappend kept $inst
  }
}
set new_cells $kept
write_cells $removed_fill
