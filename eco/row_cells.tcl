set stage 11_rowshift
set start_stage 10_clamp
source [file join [file dirname [info script]] cells.tcl]
source [file join $flow_root flow scan.tcl]
set eco_dir [file dirname [file normalize [info script]]]
set recip u_core.u_recip

# NETS AND LOGIC
# eco/row_nets.py finds the nets of the reciprocal unit that the new logic
# reads, eco/row_shift_logic.sv is mapped with their polarities, and
# eco/row_plan.py lists the gates, flops and pin moves that join it to the
# database.
write_verilog $design_dir/$stage.start.v
exec python3 $eco_dir/row_nets.py $design_dir/$stage.start.v $platform_dir/lib $design_dir/$stage.nets \
  >@ stdout 2>@ stderr
set parameters [exec python3 $eco_dir/row_plan.py parameters $design_dir/$stage.nets]
exec env ROW_PARAMETERS=$parameters ROW_NETLIST=$design_dir/$stage.logic.v \
  yosys -q -l $design_dir/logs/${stage}_logic.log -c $eco_dir/row_synth.tcl >@ stdout 2>@ stderr
exec python3 $eco_dir/row_plan.py plan $design_dir/$stage.logic.v $design_dir/$stage.start.v \
  $design_dir/$stage.nets $design_dir/$stage.plan >@ stdout 2>@ stderr

for {set bit 0} {$bit < 6} {incr bit} {
  set len_flop($bit) [instance "$recip.len_max\\\[$bit\\\]_reg"]
}
for {set bit 0} {$bit < 8} {incr bit} {
  set hold_flop($bit) [instance "$recip.s_hold\\\[$bit\\\]_reg"]
}
puts "$stage: setup slack at s_hold's and len_max's D pins before the change (ps)"
for {set bit 0} {$bit < 8} {incr bit} {
  puts [format "  s_hold\[%d\] %.1f" $bit [d_slack $hold_flop($bit)]]
}
for {set bit 0} {$bit < 6} {incr bit} {
  puts [format "  len_max\[%d\] %.1f" $bit [d_slack $len_flop($bit)]]
}

# FILL WINDOW
# The new cells go round len_max, s_hold and release 1.4's gates.
set window_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clamp_* $name] || [string match "$recip.len_max*" $name] ||
      [string match "$recip.s_hold*" $name]} {
    lappend window_cells $inst
  }
}
set removed_fill [clear_fill $window_cells 6]

global_route -start_incremental

# PLAN
# New cells start on len_max[0] and then move to the middle of the pins
# that they share with placed cells. Flops take len_max's clock leaf and
# scan enable.
set home [$len_flop(0) getLocation]
set clock_net [pin_net $len_flop(0) CLK]
set scan_enable [pin_net $len_flop(0) SE]
set new_flops {}
set moved_nets {}
set channel [open $design_dir/$stage.plan r]
set plan [split [string trim [read $channel]] \n]
close $channel
foreach line $plan {
  switch -- [lindex $line 0] {
    net {
      add_net [lindex $line 1]
    }
    cell -
    flop {
      lassign $line kind name master pins
      set odb_name [string map {[ \\[ ] \\]} $name]
      set inst [add_cell $odb_name $master $home]
      foreach {pin net_name} $pins {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
          error "$stage: no net $net_name for $name/$pin"
        }
        connect $inst $pin $net
      }
      if {$kind eq "flop"} {
        connect $inst CLK $clock_net
        connect $inst SE $scan_enable
        lappend new_flops $inst
      }
    }
    move {
      lassign $line kind name pin net_name
      set iterm [[instance $name] findITerm $pin]
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "$stage: no net $net_name for $name/$pin"
      }
      lappend moved_nets [$iterm getNet] $net
      $iterm disconnect
      $iterm connect $net
    }
    default {
      error "$stage: cannot read plan line $line"
    }
  }
}
puts "$stage: [llength $new_cells] cells, [llength $new_flops] of them flops, and [llength $new_nets] nets added"

# Three rounds of moving each new cell to the middle of its placed pins.
for {set round 0} {$round < 3} {incr round} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || $net eq $clock_net || $net eq $scan_enable} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && ($round > 0 || $other_inst ni $new_cells)} {
          lassign [$other_inst getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    }
  }
}

# SCAN CHAINS
# Each new flop goes into a core chain just ahead of the nearest flop of
# the start database on the same clock leaf: it takes that flop's scan
# input net, hold buffers and all, and its QN becomes that flop's SI. The
# two flops share the leaf, so the new shift path needs no hold buffer.
set leaf_flops {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $new_flops} {
    lappend leaf_flops $inst
  }
}
foreach flop $new_flops {
  lassign [$flop getLocation] fx fy
  set nearest {}
  set best INF
  foreach other $leaf_flops {
    lassign [$other getLocation] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$distance < $best} {
      set best $distance
      set nearest $other
    }
  }
  if {$nearest eq {}} {
    error "$stage: no scan flop of the start database on [$clock_net getName]"
  }
  set scan_input [$nearest findITerm SI]
  set input_net [$scan_input getNet]
  $scan_input disconnect
  $scan_input connect [pin_net $flop QN]
  connect $flop SI $input_net
  lappend moved_nets $input_net
  puts "$stage: [$flop getName] goes ahead of [$nearest getName] on its chain"
}

# The scan loads of a net, through buffers, as check_floorplan.tcl reads
# them.
proc chain_loads {net} {
  set flops {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

# The chain file lists each chain from its scan input, as the scan stage
# writes it.
set chains [open $design_dir/$stage.chains.txt w]
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set order {}
  while {1} {
    set next [chain_loads $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      error "$stage: chain $index forks after [llength $order] flops"
    }
    lappend order [lindex $next 0]
    set net [pin_net [lindex $next 0] QN]
  }
  set clock [lindex [scan_clock [lindex $order 0]] 0]
  set length [llength $order]
  puts $chains "chain $index clock $clock length $length inversions $length parity [expr {$length % 2}]"
  foreach flop $order {
    puts $chains [string map {\\ {}} [$flop getName]]
  }
  puts $chains ""
  puts "$stage: chain $index on $clock, $length flops"
}
close $chains

# Nets that only lost or gained pins of old cells get a new route too.
foreach net [lsort -unique $moved_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

legalize_and_release

# ESTIMATE
# The old nets keep the start's extraction and the new ones have no wire
# yet, so these figures are optimistic by the new wires' load.
puts "$stage: setup slack after the change, new nets placed but unwired (ps)"
for {set bit 0} {$bit < 8} {incr bit} {
  puts [format "  s_hold\[%d\] %.1f" $bit [d_slack $hold_flop($bit)]]
}
for {set bit 0} {$bit < 6} {incr bit} {
  puts [format "  len_max\[%d\] %.1f" $bit [d_slack $len_flop($bit)]]
}
foreach flop $new_flops {
  puts [format "  %s %.1f" [$flop getName] [d_slack $flop]]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The shared stage scripts report through the gates' Y pins, so the flops
# are listed on their own.
set channel [open $design_dir/$stage.flops w]
foreach flop $new_flops {
  puts $channel [$flop getName]
}
close $channel
set gates {}
foreach inst $new_cells {
  if {$inst ni $new_flops} {
    lappend gates $inst
  }
}
set new_cells $gates
write_cells $removed_fill
