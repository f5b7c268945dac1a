source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 7_route
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hold_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
unset_dont_use $hold_cells
foreach corner {slow fast} {
  read_spef -corner $corner $design_dir/7_route.spef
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

proc report_eco_timing {label} {
  puts [format "eco %s: setup SS %s, hold FF %s, hold SS %s, slew %d, capacitance %d" $label \
    [worst_slack max slow] [worst_slack min fast] [worst_slack min slow] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_eco_timing "routed, func"

# DELAY CELL TRIM
# The tree and global route stages repair hold on estimated wires, and with
# the routed wires many of their delay cells are no longer needed. A delay
# cell is taken out where the worst hold path through it keeps the hold
# margin below without it, in func and in shift with scan_en free. A chain
# is a run of delay cells each of whose outputs feeds only the next. Its
# paths are the same at every cell, so the slack of its worst path, less
# the delay already taken out above it, is shared out from its last cell
# upwards.
#
# The margin is that of the tree and global route stages, 10 ps. On the
# routed database most endpoints lie between 10 and 15 ps at FF, where the
# global route stage's repair leaves them, and a wider margin gives each of
# them one more delay cell (2,851 at 15 ps, runs/release-2.0.rst).
set hold_margin 10
proc is_delay_cell {inst} {
  return [expr {$inst ne "" && [string match HB*xp67_* [[$inst getMaster] getName]]}]
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set delay_cells {}
foreach inst [$block getInsts] {
  if {[is_delay_cell $inst]} {
    lappend delay_cells $inst
  }
}
# A cell that only a scan path passes has no arrival in func, so its delay
# is taken in the mode that times it. A cell that neither mode times stays.
proc measured_delay {inst} {
  set in [get_pins [$inst getName]/A]
  set out [get_pins [$inst getName]/Y]
  set delay ""
  foreach edge {rise fall} {
    set from [get_property $in arrival_min_$edge]
    set to [get_property $out arrival_min_$edge]
    if {[string is double -strict $from] && [string is double -strict $to] && abs($from) < 1e6 && abs($to) < 1e6} {
      set step [expr {$to - $from}]
      if {$delay eq "" || $step > $delay} {
        set delay $step
      }
    }
  }
  return $delay
}

proc measured_slack {inst} {
  set slack [get_property [get_pins [$inst getName]/Y] slack_min]
  if {[string is double -strict $slack] && abs($slack) < 1e6} {
    return $slack
  }
  return 1e6
}

array set cell_slack {}
array set cell_delay {}
foreach inst $delay_cells {
  set cell_delay($inst) [measured_delay $inst]
  set cell_slack($inst) [measured_slack $inst]
}
uplevel #0 [list source $flow_root/constraints/shift.sdc]
unset_case_analysis [get_ports scan_en]
foreach inst $delay_cells {
  set delay [measured_delay $inst]
  if {$cell_delay($inst) eq "" || ($delay ne "" && $delay > $cell_delay($inst))} {
    set cell_delay($inst) $delay
  }
  set cell_slack($inst) [expr {min($cell_slack($inst), [measured_slack $inst])}]
  if {$cell_delay($inst) eq "" || $cell_slack($inst) >= 1e6} {
    set cell_slack($inst) 0.0
    set cell_delay($inst) 1e6
  }
}
read_constraints

set chains {}
foreach inst $delay_cells {
  set driver [driver_of [pin_net $inst A]]
  if {[is_delay_cell $driver] && [llength [input_loads [pin_net $driver Y]]] == 1} {
    continue
  }
  set chain [list $inst]
  while {1} {
    set loads [input_loads [pin_net [lindex $chain end] Y]]
    if {[llength $loads] != 1 || ![is_delay_cell [[lindex $loads 0] getInst]]} {
      break
    }
    lappend chain [[lindex $loads 0] getInst]
  }
  lappend chains $chain
}

# Upstream chains first, since their removed delay comes off every chain
# below them.
array set above {}
set trimmed {}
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
      lappend trimmed $inst
    }
    set above([lindex $chain end]) [expr {$upstream + $removed}]
  }
  if {[llength $waiting] == [llength $pending]} {
    error "eco trim: delay cell chains in a loop"
  }
  set pending $waiting
}
puts [format "eco trim: %d of %d delay cells in %d chains go at a hold margin of %d ps" \
  [llength $trimmed] [llength $delay_cells] [llength $chains] $hold_margin]

# NEED
# The tree and global route stages repair hold in both modes with a margin,
# and slew and load with a margin. The ECO adds cells only where the routed
# database still misses one of them; otherwise this session ends with exit
# code 4 and finish.tcl goes on with the routed database as it is.
set func_hold [list [worst_slack min fast] [worst_slack min slow]]
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
uplevel #0 [list source $flow_root/constraints/shift.sdc]
unset_case_analysis [get_ports scan_en]
set shift_hold [list [worst_slack min fast] [worst_slack min slow]]
read_constraints
# CLOCK PIN SLEW
# Sign-off and the clock report allow 60 ps of slew at a clock pin at TT.
# In release 1.2's route one clock gate's pin, at the far end of its
# branch's net, had 68.0 ps at SS and 62.9 ps at TT after the route, where
# the next had 45.5 ps at SS. A leaf driver whose clock pin has more than
# 55 ps at SS on the routed database gets a branch buffer of its own: a
# BUFx16f beside it on its branch's input net, which then drives that pin
# alone, at the branch level.
set clock_slew_limit 55.0
proc clock_slew_misses {} {
  set misses {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clock_branch_[0-9]+$} [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slew_max] > $::clock_slew_limit} {
        lappend misses [list $iterm $inst]
      }
    }
  }
  return $misses
}
set clock_misses [clock_slew_misses]
puts "eco need: func hold FF/SS $func_hold, shift hold FF/SS $shift_hold, slew and load misses $misses,\
  clock pins over $clock_slew_limit ps at SS [llength $clock_misses]"
set needed [expr {$misses + [llength $clock_misses] + [llength $trimmed] > 0}]
foreach slack [concat $func_hold $shift_hold] {
  if {$slack eq "INF"} {
    error "eco need: a hold figure has no path"
  }
  if {$slack < 0} {
    set needed 1
  }
}
if {!$needed} {
  puts "eco need: the routed database needs no new cells"
  exit 4
}

# CELLS BEFORE THE ECO
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The routed database normally holds no fill, but any left in place would
# take the sites that the new cells need.
remove_fillers
global_route -start_incremental

# A removed cell's loads move to its input net, which is routed again.
set trim_nets {}
foreach inst $trimmed {
  set in_net [pin_net $inst A]
  set out_net [pin_net $inst Y]
  if {[llength [$out_net getBTerms]] > 0} {
    error "eco trim: [$inst getName] drives a port"
  }
  foreach iterm [input_loads $out_net] {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  lappend trim_nets [$in_net getName]
}
report_eco_timing "after the trim, func"

# test_mode has its buffer tree from the place stage (flow/place_detail.tcl).

# SLEW AND CAPACITANCE
# repair_design leaves a net under case analysis alone. test_mode and
# scan_en are held by case analysis in func, but their trees gained loads
# after they were built (the clock gates' copies in the tree stage take the
# original's enables), and 81 test enable pins of the Gram memories' gates
# had up to 645 ps of slew at SS. Their case analysis is lifted while the
# design is repaired.
#
# The margin is 10%: after the full route of release 1.2's first ECO, a
# test enable pin that the route stage's extraction had at 300.4 ps came
# out at 320.1 ps against 320 ps. The HB delay cells, which hold repair
# needs, are barred here: with the margin repair_design took HB1xp67 as
# wire buffers, and one drove 364 ps of slew after the route.
unset_case_analysis [get_ports {test_mode scan_en}]
set_dont_use $hold_cells
repair_design -slew_margin 10
unset_dont_use $hold_cells
read_constraints
report_eco_timing "after repair_design, func"

set branch_count 0
foreach inst [$block getInsts] {
  if {[regexp {^clock_branch_([0-9]+)$} [$inst getName] match index]} {
    set branch_count [expr {max($branch_count, $index + 1)}]
  }
}
foreach miss $clock_misses {
  lassign $miss iterm branch
  set name clock_branch_$branch_count
  incr branch_count
  set master [[ord::get_db] findMaster [[$branch getMaster] getName]]
  set buffer [odb::dbInst_create $block $master $name]
  lassign [[$iterm getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType SIGNAL
  [$buffer findITerm A] connect [[$branch findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] gets branch buffer $name"
}

# HOLD
# Func hold at the fast corner, then shift hold with scan_en free as in the
# tree stage, at the trim's margin. The margin covers the difference
# between the route stage's extraction and the route of the new cells:
# with 5 ps, the worst endpoint (a Gram memory's write data) came out at
# -3.6 ps at FF after the route and extraction.
proc repair_hold {label} {
  repair_timing -hold -hold_margin $::hold_margin
  uplevel #0 [list source $::flow_root/constraints/shift.sdc]
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $::hold_margin
  report_eco_timing "$label, shift"
  read_constraints
}
repair_hold "after hold repair"

# LONG HOLD-CELL NETS
# The delay cells drive weakly. The tree stage's hold repair left some of
# them 40 um from their loads, and on four such nets the release 1.0
# database had 338 to 390 ps of slew at SS against 320 ps, which
# repair_design did not mend (runs/eco-route.rst). Every delay cell whose
# output slew at SS exceeds the threshold below gets a buffer beside it,
# which drives the long wire; hold repair then runs again, since the
# buffer changes the path's delay. With the route stage's extraction or the
# placement estimate, slews that the route later raised came out up to
# 70 ps lower, hence the margin under the limit.
set hold_buffer BUFx4f_ASAP7_75t_R
set hold_slew_threshold 230
set buffered 0
foreach inst [$block getInsts] {
  if {![string match HB*xp67_* [[$inst getMaster] getName]]} {
    continue
  }
  set out [$inst findITerm Y]
  set net [$out getNet]
  if {$net eq "NULL"} {
    continue
  }
  set pin [get_pins [$inst getName]/Y]
  if {[get_property $pin slew_max] <= $hold_slew_threshold} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  lassign [$inst getLocation] x y
  incr buffered
  insert_buffer -load_pins $loads -buffer_cell $hold_buffer \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name hold_drive$buffered -net_name hold_drive_net$buffered
}
puts "eco: $buffered delay cells over $hold_slew_threshold ps of slew at SS get a buffer"
repair_hold "after the delay cells' buffers and hold repair"

# repair_timing can leave a few endpoints (RSZ-0064). Each gets a delay cell
# in front of its own pin, if its setup slack can pay for it.
proc hold_misses {} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max 0] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[string first / $name] < 0 || [dict exists $pins $name]} {
      continue
    }
    if {[get_property $pin slack_max] > 80} {
      dict set pins $name $pin
    }
  }
  return [dict values $pins]
}
set delay_cell HB2xp67_ASAP7_75t_L
set delay_count 0
foreach mode {func shift} {
  if {$mode eq "shift"} {
    uplevel #0 [list source $flow_root/constraints/shift.sdc]
    unset_case_analysis [get_ports scan_en]
  }
  for {set round 0} {$round < 3} {incr round} {
    set misses [hold_misses]
    if {[llength $misses] == 0} {
      break
    }
    foreach pin $misses {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      lassign [$inst getLocation] x y
      incr delay_count
      insert_buffer -load_pins $pin -buffer_cell $delay_cell \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name hold_eco$delay_count -net_name hold_eco_net$delay_count
    }
  }
  read_constraints
}
puts "eco: $delay_count delay cells at endpoints that hold repair left"

# LEGALIZATION
# Existing cells are locked, so only the new and resized cells move. The router's pin
# access groups cells by master, orientation and track offset, and takes
# the access points of a whole group from one member in its own
# surroundings. A moved neighbour can change them for every cell of the
# group, and old wires then end where the router no longer expects a pin
# ([ERROR DRT-1231] on the first pass, which let the legalizer move 230 um
# of existing cells).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
# Every net on a new, resized or moved cell loses its wires and is routed
# again from its new global route.
set added 0
set added_area 0
set resized 0
set touched {}
set channel [open $design_dir/8_eco.cells w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq [list [$master getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    if {[lindex [dict get $before $name] 0] eq [$master getName]} {
      error "eco: $name moved although it was locked"
    }
    incr resized
  } else {
    incr added
    incr added_area [expr {[$master getWidth] * [$master getHeight]}]
    puts $channel $name
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
close $channel
foreach name $trim_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
global_connect
puts [format "eco: %d cells added (%.2f um2), %d resized, %d taken out, %d nets to route again" $added \
  [expr {double($added_area) / $dbu / $dbu}] $resized [llength $trim_nets] [dict size $touched]]
report_eco_timing "before routing, func"

write_db $design_dir/8_eco.odb
