source [file join [file dirname [info script]] .. flow common.tcl]

# SETTINGS
# HOLD_SLACK_STAGE names the database, HOLD_SLACK_SPEF its extraction (the
# stage's own by default) and HOLD_SLACK_OUT the folder for the table.
set stage 11_rowshift
if {[info exists ::env(HOLD_SLACK_STAGE)]} {
  set stage $::env(HOLD_SLACK_STAGE)
}
set spef $design_dir/$stage.spef
if {[info exists ::env(HOLD_SLACK_SPEF)]} {
  set spef $::env(HOLD_SLACK_SPEF)
}
set out_dir $design_dir/measure
if {[info exists ::env(HOLD_SLACK_OUT)]} {
  set out_dir $::env(HOLD_SLACK_OUT)
}
file mkdir $out_dir

proc fail {message} {
  puts "hold slack: FAIL $message"
  exit 1
}

# DESIGN
set ::clock_tree_built 1
if {![file exists $design_dir/$stage.odb] || ![file exists $spef]} {
  fail "no database or parasitics for $stage ($spef)"
}
load_stage $stage
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# ENDPOINT CLASSES
proc pin_class {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set name [get_property $pin lib_pin_name]
  if {[string match fake* $cell]} {
    regsub {\[[0-9]+\]$} $name {} base
    switch -glob $base {
      *addr_in { return "macro addr" }
      wd_in - wdata_in - wmask_in { return "macro data" }
      default { return "macro enable" }
    }
  }
  if {[string match ICG* $cell]} {
    return gate
  }
  switch $name {
    SI { return si }
    SE { return scan_enable }
    D { return d }
  }
  return other
}

proc is_hold_pin {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  set cell [get_cells -of_objects $pin]
  expr {[string match hold* [get_full_name $cell]] || [string match HB*xp67_* [get_property $cell ref_name]]}
}

# WORST HOLD PATHS
# The worst path of each endpoint at the fast corner. The hold cells' share
# is the time from each hold cell's input to the pin after its output, that
# is the cell and the wire it drives, with the derates of the path.
proc hold_paths {mode channel} {
  set seen {}
  set count 0
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 10000000 \
      -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set name [get_full_name $endpoint]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      continue
    }
    if {[dict exists $seen $name] && [dict get $seen $name] <= $slack} {
      continue
    }
    dict set seen $name $slack
    set hold 0.0
    set cells 0
    set points [get_property $path points]
    for {set i 0} {$i < [llength $points] - 1} {incr i} {
      set pin [get_property [lindex $points $i] pin]
      if {[is_hold_pin $pin] && [get_property $pin direction] eq "input"} {
        set next [lindex $points [expr {$i + 2}]]
        if {$next eq ""} {
          continue
        }
        incr cells
        set hold [expr {$hold + [get_property $next arrival] - [get_property [lindex $points $i] arrival]}]
      }
    }
    set start [get_full_name [get_property $path startpoint]]
    puts $channel [join [list $mode $name [pin_class $endpoint] [format %.2f $slack] [format %.2f $hold] $cells \
      [format %.2f [expr {$slack - $hold}]] $start] \t]
    incr count
  }
  return $count
}

set channel [open $out_dir/hold_slack_$stage.tsv w]
puts $channel "mode\tendpoint\tclass\tslack_ps\thold_cells_ps\thold_cells\twithout_ps\tstartpoint"

# FUNC
set worst [sta::worst_slack_cmd min]
puts "hold slack: $stage func, worst [format %.2f [sta::time_sta_ui $worst]] ps over both corners"
set count [hold_paths func $channel]
puts "hold slack: $stage func, $count endpoints at the fast corner"
if {$count == 0} {
  fail "no hold path in func"
}

# SHIFT
# scan_en is left free as in the flow's hold repair, so that the gated
# flops keep their clock.
uplevel #0 [list source $flow_root/constraints/shift.sdc]
unset_case_analysis [get_ports scan_en]
set count [hold_paths shift $channel]
puts "hold slack: $stage shift, $count endpoints at the fast corner"
close $channel
if {$count == 0} {
  fail "no hold path in shift"
}
puts "hold slack: $stage done"
