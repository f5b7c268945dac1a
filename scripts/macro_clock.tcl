set root [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $root/build/platform
set design_dir $root/build/det_slice

# SETTINGS
# MACRO_CLOCK_CORNER is SS or FF. Each corner runs in a session of its own,
# because OpenSTA gives a pin's arrival over every loaded corner at once.
# MACRO_CLOCK_STAGE names the database and MACRO_CLOCK_OUT the folder for
# the table.
set corner SS
if {[info exists ::env(MACRO_CLOCK_CORNER)]} {
  set corner $::env(MACRO_CLOCK_CORNER)
}
set stage 11_rowshift
if {[info exists ::env(MACRO_CLOCK_STAGE)]} {
  set stage $::env(MACRO_CLOCK_STAGE)
}
set out_dir $design_dir/measure
if {[info exists ::env(MACRO_CLOCK_OUT)]} {
  set out_dir $::env(MACRO_CLOCK_OUT)
}
file mkdir $out_dir
set macro_masters {fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46}

proc fail {message} {
  puts "macro clock: $::corner FAIL $message"
  exit 1
}

# DESIGN
if {$corner ni {SS FF}} {
  fail "MACRO_CLOCK_CORNER is $corner, not SS or FF"
}
set spef $design_dir/$stage.spef
if {![file exists $design_dir/$stage.odb] || ![file exists $spef]} {
  fail "no database or parasitics for $stage"
}
if {[catch {
  read_db $design_dir/$stage.odb
  set_thread_count 4
  suppress_message STA 1212
  suppress_message STA 1140
  suppress_message STA 1111
  set libraries [lsort [glob $platform_dir/lib/asap7sc7p5t_*_*VT_${corner}_nldm_*.lib]]
  if {[llength $libraries] != 15} {
    error "expected 15 Liberty files of $corner, found [llength $libraries]"
  }
  foreach path $libraries {
    read_liberty $path
  }
  foreach master $macro_masters {
    read_liberty $platform_dir/lib/$master.lib
  }
  set ::clock_tree_built 1
  source $root/constraints/func.sdc
  source $platform_dir/rc.tcl
  read_spef $spef
} message]} {
  fail "cannot read the design: $message"
}
set block [ord::get_db_block]

proc ps {value} {
  if {$value eq ""} {
    return -
  }
  format %.1f $value
}
proc db_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc arrivals {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || abs($late) > 1e6} {
    fail "no arrival at [get_full_name $pin]"
  }
  return [list $late $early]
}
proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Worst slack of the paths asked for, empty where there is none (the write
# clock of a register file launches nothing).
proc worst_slack {delay args} {
  set paths [find_timing_paths -path_delay $delay {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Clock cells above a register's clock pin, nearest first.
proc clock_ancestors {iterm} {
  set found {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set inst [driver_inst $net]
    if {$inst eq "NULL"} {
      break
    }
    lappend found [$inst getName]
    set clock_in [$inst findITerm CLK]
    if {$clock_in eq "NULL"} {
      set clock_in [input_iterm $inst]
    }
    if {$clock_in eq "NULL"} {
      break
    }
    set net [$clock_in getNet]
  }
  return $found
}

# SINKS
# Every register clock pin of core_clk and every macro clock pin, late
# rising arrivals with the SDC's derates, as the clock report takes them.
set sinks {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  lappend sinks [list [get_full_name $pin] {*}[arrivals $pin]]
}
set register_count [llength $sinks]

# MACRO CLOCK PINS
set rows {}
for {set number 0} {[$block findInst clock_macro_$number] ne "NULL"} {incr number} {
  set leaf [$block findInst clock_macro_$number]
  set pin_iterm ""
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin_iterm $iterm
    }
  }
  set macro [$pin_iterm getInst]
  set macro_pin [db_pin $pin_iterm]
  set branch [driver_inst [[$leaf findITerm A] getNet]]
  set tap [driver_inst [[$branch findITerm A] getNet]]
  lappend sinks [list [get_full_name $macro_pin] {*}[arrivals $macro_pin]]

  # Registers that launch the macro's inputs, and whether their clock
  # passes the macro's branch buffer or only its tap.
  # A register file's write inputs belong to wclk and its read inputs to
  # rclk.
  set clock_name [[$pin_iterm getMTerm] getName]
  set prefix [expr {$clock_name eq "clk" ? "" : [string index $clock_name 0]}]
  set inputs {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [string match clock_* [[driver_inst $net] getName]]} {
      continue
    }
    if {[string match $prefix* [[$iterm getMTerm] getName]]} {
      lappend inputs [db_pin $iterm]
    }
  }
  set launch_late {}
  set launch_early {}
  set on_branch 0
  set on_tap 0
  set launchers {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    # A tied input is its own start, and a register may be given by its
    # output, so only register clock pins count.
    if {[get_property $start is_port]} {
      continue
    }
    if {[get_property $start direction] ne "input" || ![get_property $start is_clock]} {
      set start [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_clock"]
      if {[llength $start] != 1 || [get_full_name [get_cells -of_objects $start]] eq [get_full_name \
          [get_cells -of_objects $macro_pin]]} {
        continue
      }
    }
    set name [get_full_name $start]
    if {[dict exists $launchers $name]} {
      continue
    }
    dict set launchers $name 1
    lassign [arrivals $start] late early
    lappend launch_late $late
    lappend launch_early $early
    set owner [sta::sta_to_db_inst [get_cells -of_objects $start]]
    set ancestors [clock_ancestors [$owner findITerm [get_property $start lib_pin_name]]]
    if {[$branch getName] in $ancestors} {
      incr on_branch
    } elseif {[$tap getName] in $ancestors} {
      incr on_tap
    }
  }
  if {[llength $launch_late] == 0} {
    fail "no register launches the inputs of [$macro getName]"
  }

  # Worst setup and hold at the macro's inputs, and from its clock pin.
  set input_setup [worst_slack max -to $inputs]
  set input_hold [worst_slack min -to $inputs]
  set output_setup [worst_slack max -from $macro_pin]
  set output_hold [worst_slack min -from $macro_pin]

  set row [list $number [string map {\\ {}} [$macro getName]] [[$pin_iterm getMTerm] getName] \
    [$branch getName] [$tap getName] \
    {*}[arrivals $macro_pin] {*}[arrivals [db_pin [$leaf findITerm A]]] \
    {*}[arrivals [db_pin [$branch findITerm A]]] {*}[arrivals [db_pin [$tap findITerm A]]] \
    [get_property [db_pin [$leaf findITerm A]] slew_max] \
    [llength $launch_late] $on_branch $on_tap \
    [tcl::mathfunc::min {*}$launch_late] [expr {[tcl::mathop::+ {*}$launch_late] / [llength $launch_late]}] \
    [tcl::mathfunc::max {*}$launch_late] [tcl::mathfunc::min {*}$launch_early] \
    $input_setup $input_hold $output_setup $output_hold]
  lappend rows $row
}
if {[llength $rows] != 19} {
  fail "found [llength $rows] macro leaf drivers, expected 19"
}

# TABLE
set channel [open $out_dir/macro_clock_$corner.tsv w]
puts $channel [join {number macro pin branch tap pin_late pin_early leaf_late leaf_early branch_late branch_early \
  tap_late tap_early leaf_slew launchers on_branch on_tap launch_late_min launch_late_mean launch_late_max \
  launch_early_min input_setup input_hold output_setup output_hold} \t]
foreach row $rows {
  puts $channel [join $row \t]
}
close $channel

# REPORT
set sinks [lsort -real -index 1 $sinks]
lassign [lindex $sinks 0] earliest_name earliest
lassign [lindex $sinks end] latest_name latest
set channel [open $out_dir/macro_clock_${corner}_sinks.tsv w]
puts $channel "sink\tpin\tlate\tearly"
puts $channel [join [list earliest {*}[lindex $sinks 0]] \t]
puts $channel [join [list latest {*}[lindex $sinks end]] \t]
close $channel
puts [format "macro clock: %s %s, %d register and %d macro clock pins" $stage $corner $register_count [llength $rows]]
puts [format "  sinks: earliest %s ps at %s, latest %s ps at %s" [ps $earliest] $earliest_name [ps $latest] $latest_name]
puts "  pin  macro clock pin                                   pin   leaf  branch  tap   launch min/mean/max   setup   hold"
foreach row $rows {
  lassign $row number macro pin branch tap pin_late pin_early leaf_late leaf_early branch_late branch_early \
    tap_late tap_early leaf_slew launchers on_branch on_tap launch_min launch_mean launch_max launch_early_min \
    input_setup input_hold
  puts [format "  %3d  %-48s %5s %6s %6s %6s  %5s %5s %5s  %6s %6s" $number $macro/$pin [ps $pin_late] \
    [ps $leaf_late] [ps $branch_late] [ps $tap_late] [ps $launch_min] [ps $launch_mean] [ps $launch_max] \
    [ps $input_setup] [ps $input_hold]]
}
puts "macro clock: $corner done"
