set stage 13_gating_hold
set start_stage 12_gating
source [file join [file dirname [info script]] cells.tcl]

# HOLD AFTER THE ROUTE
# Beside the register files the gates found room only up to 14 um from the
# buffers that they replaced, so the macros' clocks arrive later than the
# cell stage estimated, and a few of their inputs miss hold after the
# route. Every endpoint below the target at FF, in func or in shift with
# scan_en free, gets one delay cell in front of its pin, beside the pin.
# The cell's own delay at FF covers the largest miss with the target to
# spare. The new nets have no wires yet, and the estimate without them
# reads the split net as faster than before, so a second round would only
# stack cells on the same pins.
set hold_target 5.0
set delay_cell HB2xp67_ASAP7_75t_L
set setup_floor 100.0

proc hold_misses {} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 100 -slack_max $::hold_target] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[string first / $name] < 0 || [dict exists $pins $name]} {
      continue
    }
    dict set pins $name $pin
  }
  return [dict values $pins]
}

# Fill gives up the sites round each pin, where its delay cell goes.
proc clear_fill_at {x y margin_um} {
  set margin [expr {round($margin_um * $::dbu)}]
  set removed {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x - $margin && [$box xMin] < $x + $margin &&
        [$box yMax] > $y - $margin && [$box yMin] < $y + $margin} {
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  return $removed
}

global_route -start_incremental
set removed_fill {}
set count 0
set done {}
foreach mode {func shift} {
  if {$mode eq "shift"} {
    uplevel #0 [list source $flow_root/constraints/shift.sdc]
    unset_case_analysis [get_ports scan_en]
  }
  foreach pin [hold_misses] {
    set name [get_full_name $pin]
    if {[dict exists $done $name]} {
      continue
    }
    dict set done $name 1
    set slack [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$setup < $setup_floor} {
      error "$stage: $name misses hold by [format %.1f $slack] ps with only [format %.1f $setup] ps of setup"
    }
    set slash [string last / $name]
    set inst [instance [string range $name 0 $slash-1]]
    set iterm [$inst findITerm [string range $name $slash+1 end]]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [$inst getLocation] x y
    }
    incr count
    lappend removed_fill {*}[clear_fill_at $x $y 8]
    insert_buffer -load_pins $pin -buffer_cell $delay_cell \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name gate_hold$count -net_name gate_hold_net$count
    set cell ""
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set cell [$driver getInst]
      }
    }
    if {$cell eq "" || [[$cell getMaster] getName] ne $delay_cell} {
      error "$stage: no delay cell in front of $name"
    }
    lappend new_cells $cell
    puts [format "$stage: %s in %s at %.1f ps of hold and %.1f ps of setup gets %s" $name $mode \
      $slack $setup [$cell getName]]
  }
  read_constraints
}
if {$count == 0} {
  error "$stage: no endpoint below $hold_target ps"
}

legalize_and_release

set outputs {}
foreach cell $new_cells {
  lappend outputs [get_pins "[$cell getName]/Y"]
}
report_checks -path_delay min -scenes fast -through $outputs -group_path_count 5 -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_cells $removed_fill
