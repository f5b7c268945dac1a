source [file join [file dirname [info script]] common.tcl]

load_stage 5_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# HOLD CELLS
# The kit's list bars the HB delay cells, which hold repair needs.
set hold_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
unset_dont_use $hold_cells

# CELLS AND LEVELS
# The clock trees are laid out here level by level, and the budget of each
# core_clk level at SS is derived in the plan (Clock tree).
set top_cell BUFx24_ASAP7_75t_SL
set branch_cell BUFx16f_ASAP7_75t_SL
set leaf_cell BUFx16f_ASAP7_75t_SL
set small_gate ICGx5_ASAP7_75t_SL
set large_gate ICGx8DC_ASAP7_75t_SL
set small_gate_load 12.0
set leaf_limit 24
set leaf_span 28.0
set branch_limit 8
set branch_span 50.0
set flop_pin_cap 0.5
set wire_cap 0.2

proc master {name} {
  return [[ord::get_db] findMaster $name]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_cell {cell name point} {
  set inst [odb::dbInst_create [ord::get_db_block] [master $cell] $name]
  lassign $point x y
  $inst setLocation [expr {round($x - [[master $cell] getWidth] / 2)}] \
    [expr {round($y - [[master $cell] getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_of {inst} {
  foreach pin {CLK A} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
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

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Items are {x y object}. A group is cut in halves along the longer side of
# its bounding box until it has at most limit members and spans at most span
# um (width plus height).
proc split_items {items limit span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($::dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
  if {[llength $items] <= 1 || ([llength $items] <= $limit && $width + $height <= $span)} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set ordered [lsort -integer -index $axis $items]
  set half [expr {[llength $ordered] / 2}]
  return [concat [split_items [lrange $ordered 0 $half-1] $limit $span] \
    [split_items [lrange $ordered $half end] $limit $span]]
}

proc centroid {items} {
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 0]
    incr y [lindex $item 1]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# Pin load plus a Steiner estimate of the wire over the group's box, in fF.
proc group_load {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($::dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
  set count [llength $items]
  set wire [expr {0.7 * sqrt($count * ($width + 1.0) * ($height + 1.0)) + ($width + $height) / 2.0}]
  return [expr {$count * $::flop_pin_cap + $wire * $::wire_cap}]
}

proc sink_items {iterms} {
  return [lmap iterm $iterms {concat [centre_of [$iterm getInst]] [list $iterm]}]
}

# MACRO CLOCK GATES
# Each macro clock pin has a gate of its own, which becomes a leaf of the
# tree beside the pin. It is an ICGx8DC because the pin alone is 25 fF.
set clock_net [[$block findBTerm core_clk] getNet]
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    error "clock: macro pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on core_clk without a gate"
  }
}
set macro_pins {}
set macro_gates [dict create]
foreach iterm [loads_of $clock_net] {
  set gate [$iterm getInst]
  if {![is_gate $gate]} {
    continue
  }
  set sinks [loads_of [[$gate findITerm GCLK] getNet]]
  set pins {}
  foreach load $sinks {
    if {[[[$load getInst] getMaster] isBlock]} {
      lappend pins $load
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  if {[llength $sinks] != 1} {
    error "clock: gate [$gate getName] drives a macro clock pin and [expr {[llength $sinks] - 1}] other pins"
  }
  set pin [lindex $pins 0]
  set box [$pin getBBox]
  $gate swapMaster [master $large_gate]
  $gate setLocation [expr {([$box xMin] + [$box xMax] - [[$gate getMaster] getWidth]) / 2}] \
    [expr {([$box yMin] + [$box yMax] - [[$gate getMaster] getHeight]) / 2}]
  $gate setPlacementStatus PLACED
  lappend macro_pins $pin
  dict set macro_gates $gate 1
}
puts "clock: [llength $macro_pins] macro clock pins behind gates of their own"

# CLOCK GATES
# Every gate on core_clk drives its flops itself, with no buffer after it.
# Its flops are cut into groups of at most 24 flops and 28 um, and each group
# gets its own copy of the gate at its centre, on the same clock, enable and
# test enable. A group of up to 12 fF of load takes an ICGx5, a larger one an
# ICGx8DC, so that a gate's delay stays near 35 ps at SS and its output slew
# under 50 ps at TT.
set gates {}
set direct {}
set ring_net [[$block findBTerm ring_clk] getNet]
set ring_direct {}
foreach iterm [concat [loads_of $clock_net] [loads_of $ring_net]] {
  if {[is_gate [$iterm getInst]]} {
    lappend gates [$iterm getInst]
  } elseif {[$iterm getNet] eq $ring_net} {
    lappend ring_direct $iterm
  } else {
    lappend direct $iterm
  }
}

set clones 0
set nested 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL" || [dict exists $macro_gates $gate]} {
    continue
  }
  set sinks [loads_of $gated_net]
  foreach iterm $sinks {
    if {[is_gate [$iterm getInst]]} {
      incr nested
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set parts [split_items [sink_items $sinks] $leaf_limit $leaf_span]
  foreach part $parts {
    set cell [expr {[group_load $part] <= $small_gate_load ? $small_gate : $large_gate}]
    if {$part eq [lindex $parts 0]} {
      set copy $gate
      $copy swapMaster [master $cell]
    } else {
      set copy [odb::dbInst_create $block [master $cell] [$gate getName]_clone[incr clones]]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [new_net [$copy getName]_gclk]
      [$copy findITerm GCLK] connect $net
      foreach item $part {
        [lindex $item 2] connect $net
      }
    }
    lassign [centroid $part] x y
    $copy setLocation [expr {$x - [[$copy getMaster] getWidth] / 2}] $y
    $copy setPlacementStatus PLACED
  }
}
puts "clock: [llength $gates] clock gates, $clones copies, $nested gates behind a gate"

# UNGATED FLOPS
# The flops on core_clk itself are grouped the same way, each group behind a
# BUFx16f, whose delay at that load matches the gates'.
set leaves 0
foreach part [split_items [sink_items $direct] $leaf_limit $leaf_span] {
  set buffer [add_cell $leaf_cell clock_leaf_$leaves [centroid $part]]
  set net [new_net clock_leaf_${leaves}_net]
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  foreach item $part {
    [lindex $item 2] connect $net
  }
  incr leaves
}
foreach part [split_items [sink_items $ring_direct] $leaf_limit $leaf_span] {
  set buffer [add_cell $leaf_cell ring_leaf_$leaves [centroid $part]]
  set net [new_net ring_leaf_${leaves}_net]
  [$buffer findITerm A] connect $ring_net
  [$buffer findITerm Y] connect $net
  foreach item $part {
    [lindex $item 2] connect $net
  }
  incr leaves
}
puts "clock: [llength $direct] ungated core flops and [llength $ring_direct] ring flops behind $leaves leaf buffers"

# SCAN ENABLE AND DESIGN REPAIR
# scan_en reaches every scan flop and clock gate, about 16,000 pins, from
# its port with no buffer. buffer_ports and repair_design leave an input
# under case analysis alone, so a buffer goes in at the port by hand and the
# case analysis is lifted while repair_design builds the net's tree. The
# same repair serves the gate copies' enable nets.
set scan_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L \
  -location [list [expr {([$scan_box xMin] + [$scan_box xMax]) / 2.0 / $dbu}] 1.0] -buffer_name scan_en_port
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
read_constraints

# BRANCHES
# The leaf drivers are grouped by eight within 50 um, each group behind a
# BUFx16f at its centre.
set branches {}
set leaf_inputs [loads_of $clock_net]
foreach part [split_items [sink_items $leaf_inputs] $branch_limit $branch_span] {
  set buffer [add_cell $branch_cell clock_branch_[llength $branches] [centroid $part]]
  set net [new_net [$buffer getName]_net]
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  foreach item $part {
    [lindex $item 2] connect $net
  }
  lappend branches $buffer
}
puts "clock: [llength $leaf_inputs] leaf drivers behind [llength $branches] branch buffers"

# TOP OF THE TREE
# Every buffer of the top goes to the nearest free point outside the macros
# and their halos.
set halo 2.0
set clearance 1.0
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $halo - $clearance}] \
      [expr {[$box yMin] / double($dbu) - $halo - $clearance}] \
      [expr {[$box xMax] / double($dbu) + $halo + $clearance}] \
      [expr {[$box yMax] / double($dbu) + $halo + $clearance}]]
  }
}
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]

proc is_free {x y} {
  lassign $::core_box x0 y0 x1 y1
  if {$x < $x0 + 2 || $x > $x1 - 2 || $y < $y0 + 2 || $y > $y1 - 2} {
    return 0
  }
  foreach box $::macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
      return 0
    }
  }
  return 1
}

# Searched on a 0.5 um grid, in rings of growing Manhattan distance.
proc free_point {x y} {
  for {set ring 0} {$ring <= 200} {incr ring} {
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      set rest [expr {$ring - abs($dx)}]
      foreach dy [lsort -unique [list $rest -$rest]] {
        set px [expr {$x + 0.5 * $dx}]
        set py [expr {$y + 0.5 * $dy}]
        if {[is_free $px $py]} {
          return [list [expr {round($px * $::dbu)}] [expr {round($py * $::dbu)}]]
        }
      }
    }
  }
  error "no free point near $x $y"
}

proc top_buffer {name x y input {cell ""}} {
  if {$cell eq ""} {
    set cell $::top_cell
  }
  set buffer [add_cell $cell $name [free_point $x $y]]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect [new_net ${name}_net]
  return $buffer
}

# The top is an H tree over the branch buffers, built from the bottom up
# by halving (plan, Clock tree): the branch buffers are cut at their median
# along the longer side of their box, six times, or fewer for a group of at
# most five within 45 um (width plus height), and each group gets a tap at
# its centre. Every cut's point lies midway between the points of its two
# halves, so that its two arms are equally long. The points of the second
# and fourth cuts get a buffer (H levels 1 and 2); the others are branch
# points of their buffer's net, so that each net of the top is an H with
# four loads. The root of the H is the last of a spine of repeaters from
# the pin. Each level's cell is the one that the budget chose for its load.
set top_cells [dict create root BUFx12f_ASAP7_75t_SL spine BUFx12f_ASAP7_75t_SL spine_last BUFx16f_ASAP7_75t_SL \
  h1 BUFx16f_ASAP7_75t_SL h2 BUFx12f_ASAP7_75t_SL taps BUFx24_ASAP7_75t_SL]
set tap_limit 5
set tap_span 45.0
set tap_depth 6
set spine_length 180.0

# Budget of each level at SS on the tree stage's global routes, in ps, with
# the SDC's derates and the clock wire model below (plan, Clock tree,
# Budget).
set level_budgets [dict create root 25 spine 100 h1 50 h2 35 taps 35 branches 35 leaves 37 wires 3]

proc span_of {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  return [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) \
    + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($::dbu)}]
}

# A node is {x y items children}: a tap has items and no children.
proc build_node {items {depth 0}} {
  if {$depth >= $::tap_depth || ([llength $items] <= $::tap_limit && [span_of $items] <= $::tap_span)} {
    lassign [centroid $items] x y
    return [list $x $y $items {}]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set ordered [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $ordered] / 2}]
  set a [build_node [lrange $ordered 0 $half-1] [expr {$depth + 1}]]
  set b [build_node [lrange $ordered $half end] [expr {$depth + 1}]]
  set x [expr {([lindex $a 0] + [lindex $b 0]) / 2}]
  set y [expr {([lindex $a 1] + [lindex $b 1]) / 2}]
  return [list $x $y {} [list $a $b]]
}

proc distance {x0 y0 x1 y1} {
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($::dbu)}]
}

# Buffers of the top by name: clock_h<level>_<n> and clock_tap_<n>. The
# planned length of each top net (its arms, driver to loads through its
# branch points) is kept for the route check.
set top_levels [dict create]
set taps {}
set planned [dict create]
proc lay_node {node net px py depth level} {
  lassign $node x y items children
  set name [$net getName]
  if {![dict exists $::planned $name]} {
    dict set ::planned $name 0.0
  }
  dict set ::planned $name [expr {[dict get $::planned $name] + [distance $px $py $x $y]}]
  if {[llength $children] == 0} {
    set tap [top_buffer clock_tap_[llength $::taps] [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $net \
      [dict get $::top_cells taps]]
    lappend ::taps $tap
    foreach item $items {
      set input [lindex $item 2]
      $input disconnect
      $input connect [output_net $tap]
    }
    return
  }
  if {$depth >= 2 && $depth % 2 == 0} {
    set count [expr {[dict exists $::top_levels $level] ? [llength [dict get $::top_levels $level]] : 0}]
    set buffer [top_buffer clock_h${level}_$count [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $net \
      [dict get $::top_cells h$level]]
    dict lappend ::top_levels $level $buffer
    set net [output_net $buffer]
    incr level
  }
  foreach child $children {
    lay_node $child $net $x $y [expr {$depth + 1}] $level
  }
}

set tree [build_node [sink_items [lmap branch $branches {$branch findITerm A}]]]
lassign $tree root_x root_y

# SPINE
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [$pin_box yMin]
set root_buffer [top_buffer clock_root [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}] $clock_net \
  [dict get $top_cells root]]
# The spine runs down the west strip to the root's row and then east to
# the root, with a repeater at the corner and at most spine_length um
# between repeaters on each leg, so that every spine net is one straight
# two-pin wire. The last repeater sits at the root.
set legs [list [list $pin_x $pin_y $pin_x $root_y] [list $pin_x $root_y $root_x $root_y]]
set points {}
foreach leg $legs {
  lassign $leg lx0 ly0 lx1 ly1
  set length [distance $lx0 $ly0 $lx1 $ly1]
  if {$length < 1.0} {
    continue
  }
  set count [expr {int(ceil($length / $spine_length))}]
  for {set step 1} {$step <= $count} {incr step} {
    lappend points [list [expr {$lx0 + ($lx1 - $lx0) * $step / double($count)}] \
      [expr {$ly0 + ($ly1 - $ly0) * $step / double($count)}]]
  }
}
set spine {}
set net [output_net $root_buffer]
set previous [list $pin_x $pin_y]
set total 0.0
foreach point $points {
  lassign $point x y
  set length [distance {*}$previous $x $y]
  set total [expr {$total + $length}]
  dict set planned [$net getName] $length
  set last [expr {$point eq [lindex $points end]}]
  set buffer [top_buffer clock_spine_[llength $spine] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $net \
    [dict get $top_cells [expr {$last ? "spine_last" : "spine"}]]]
  lappend spine $buffer
  set net [output_net $buffer]
  set previous $point
}
lassign [centre_of [lindex $spine end]] cx cy
lay_node $tree $net $cx $cy 0 1
set h_buffers [concat {*}[dict values $top_levels]]
puts "clock: spine of [llength $spine] repeaters over [format %.1f $total] um"
dict for {level buffers} $top_levels {
  puts "clock: H level $level, [llength $buffers] buffers"
}
foreach tap $taps {
  puts [format "clock: %s at %.1f %.1f um, %d branch buffers" [$tap getName] \
    {*}[lmap value [centre_of $tap] {expr {$value / double($dbu)}}] [llength [loads_of [output_net $tap]]]]
}
set top_buffers [concat [list $root_buffer] $spine $h_buffers $taps]
if {[llength [loads_of $clock_net]] != 1} {
  error "core_clk still drives [llength [loads_of $clock_net]] pins besides the root"
}

# RING CLOCK
# ring_clk is 10 ns in both modes, so its tree only has to meet slew. One
# BUFx16f beside the pin drives a branch level like core_clk's: the ring's
# gates and leaf buffers in groups of eight within 50 um, each behind a
# BUFx16f at its centre. A single driver for all of them gave 121 ps of
# clock slew at TT on the ring's gates.
set ring_pin [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
set ring_buffer [add_cell $leaf_cell ring_clock_driver \
  [free_point [expr {([$ring_pin xMin] + [$ring_pin xMax]) / 2.0 / $dbu}] [expr {[$ring_pin yMax] / double($dbu)}]]]
set ring_tree [new_net ring_clock_driver_net]
set ring_branches 0
foreach part [split_items [sink_items [loads_of $ring_net]] $branch_limit $branch_span] {
  set buffer [add_cell $branch_cell ring_branch_$ring_branches [centroid $part]]
  set net [new_net ring_branch_${ring_branches}_net]
  [$buffer findITerm A] connect $ring_tree
  [$buffer findITerm Y] connect $net
  foreach item $part {
    [lindex $item 2] connect $net
  }
  incr ring_branches
}
[$ring_buffer findITerm A] connect $ring_net
[$ring_buffer findITerm Y] connect $ring_tree
puts "clock: ring_clk drives $ring_branches branch buffers"

detailed_placement
foreach buffer $top_buffers {
  $buffer setPlacementStatus FIRM
}
global_connect

# ROUTING OF THE TOP
# The global router keeps a clock net that feeds no register within the
# clock layers and fills them from the bottom. Only the top's nets stay
# clock nets, so that they alone run on M6 and M7, and every other net of
# the tree is routed as a signal. The top nets are minimum width: the
# kit's extraction rules hold one width per layer and give a wider wire the
# minimum wire's resistance, so width would only add capacitance. They keep
# 96 nm from every other wire, which the rules do see: the coupling to a
# neighbour at that distance is a fifth of that at the minimum 32 nm, and a
# wire with a neighbour on each side has 0.096 fF/um on M6 and 0.113 fF/um
# on M7 in place of 0.217 and 0.246 (plan, Clock tree, Budget). The rule
# takes three 64 nm tracks.
set top_nets [lmap buffer $top_buffers {output_net $buffer}]
lappend top_nets $clock_net
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && $net ni $top_nets} {
    $net setSigType SIGNAL
    incr signal_nets
  }
}
foreach net $top_nets {
  $net setSigType CLOCK
}
create_ndr -name clock_top -spacing {M6 0.096 M7 0.096}
set ndr_buffers [concat [list $root_buffer] $spine $h_buffers $taps]
foreach buffer $ndr_buffers {
  assign_ndr -ndr clock_top -net [[output_net $buffer] getName]
}
set clock_layers M6-M7
set_routing_layers -signal $signal_layers -clock $clock_layers
puts "clock: [llength $top_nets] top nets on $clock_layers, $signal_nets tree nets routed as signals"

# CLOCK PARASITICS
# The top nets are minimum width, so the layers' resistance per um is the
# extraction rules' (M6 11.88, M7 12.51 ohm/um; the platform's estimate has
# 11.86 and 12.53). Their spacing rule keeps every neighbour 96 nm away, and
# at that distance the rules give at most 0.096 fF/um on M6 and 0.113 on
# M7, against the platform's 0.176 and 0.147 for wires at any spacing. The
# tree's levels are reported and balanced with these values on M6 and M7
# (clock_parasitics); timing repair, which M6 and M7 signal wires at the
# minimum spacing also face, runs with the platform's (signal_parasitics).
# The plan derives both (Clock tree, Budget).
proc clock_parasitics {} {
  set_layer_rc -layer M6 -resistance 1.18795E-02 -capacitance 0.096
  set_layer_rc -layer M7 -resistance 1.25095E-02 -capacitance 0.113
  estimate_parasitics -global_routing
}

proc signal_parasitics {} {
  source $::rc_file
  estimate_parasitics -global_routing
}

# GLOBAL ROUTE
# CTS_TOP_DB names a database to write here, with the tree laid out and not
# yet routed, and beside it the planned length of each top net, for trials
# of the global router's settings.
if {[info exists ::env(CTS_TOP_DB)]} {
  write_db $::env(CTS_TOP_DB)
  set channel [open $::env(CTS_TOP_DB).planned w]
  dict for {name length} $planned {
    puts $channel [format "%s %.1f" $name $length]
  }
  close $channel
  exit 0
}
set ::clock_tree_built 1
read_constraints
# M6 and M7 keep their full capacity, for the tracks that the top's
# spacing rule takes beside the 0.544 um straps; 19% of M6 and 2% of M7 are
# in use. The router drops a net's rule from its own route (GRT-0273) when
# it cannot remove the overflow otherwise, with ten rounds against overflow
# in one trial of the tree, so the rounds are fifty, as in the global route
# stage. A load pin where an M6 and an M7 strap cross leaves no room for the
# rule above it, and the router then drops it whatever the rounds. The rule
# stays on the net in the database for the detailed router, which the
# Makefile checks after the stage.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0
global_route -allow_congestion -congestion_iterations 50 -verbose \
  -congestion_report_file $report_dir/6_cts.congestion.rpt
estimate_parasitics -global_routing

# LEVELS
# Arrivals are late rising ones with the SDC's derates, at the outputs of
# each level's cells, beside the level's budget at SS.
proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc arrival_of {iterm} {
  return [get_property [pin_of $iterm] arrival_max_rise]
}

proc report_levels {} {
  set sinks [concat [lmap pin [all_registers -clock core_clk -clock_pins] {sta::sta_to_db_pin $pin}] \
    $::macro_pins]
  set drivers [dict create]
  foreach net [concat [lmap buffer $::branches {output_net $buffer}]] {
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      while {[string match clock_delay* [$inst getName]]} {
        set inst [[lindex [loads_of [output_net $inst]] 0] getInst]
      }
      dict set drivers $inst 1
    }
  }
  set levels [list [list "pin driver" [dict get $::level_budgets root] [list $::root_buffer]] \
    [list "spine" [dict get $::level_budgets spine] $::spine]]
  dict for {level buffers} $::top_levels {
    lappend levels [list "H level $level" [dict get $::level_budgets h$level] $buffers]
  }
  lappend levels [list "taps" [dict get $::level_budgets taps] $::taps] \
    [list "branches" [dict get $::level_budgets branches] $::branches] \
    [list "leaf drivers" [dict get $::level_budgets leaves] [dict keys $drivers]]
  set previous 0.0
  foreach level $levels {
    lassign $level name budget cells
    set arrivals {}
    foreach inst $cells {
      set net [output_net $inst]
      if {$net ne "NULL" && [llength [loads_of $net]] > 0} {
        lappend arrivals [arrival_of [output_of $inst]]
      }
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts [format "clock level: %-16s budget %5.1f ps, measured %5.1f ps (outputs %6.1f to %6.1f ps)" \
      $name $budget [expr {$high - $previous}] $low $high]
    set previous $high
  }
  set arrivals [lmap iterm $sinks {arrival_of $iterm}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts [format "clock level: %-16s budget %5.1f ps, measured %5.1f ps (sinks %6.1f to %6.1f ps, skew %.1f)" \
    "leaf wires" [dict get $::level_budgets wires] [expr {$high - $previous}] $low $high [expr {$high - $low}]]
}

# Every net of the top stays within 20% and 10 um of its planned length:
# the sum of its arms from the driver through its branch points.
proc route_length {net} {
  set total 0
  foreach length [grt::route_layer_lengths $net] {
    if {$length ne {}} {
      incr total $length
    }
  }
  return [expr {$total / double($::dbu)}]
}

proc check_top_routes {} {
  set failed {}
  dict for {name length} $::planned {
    set routed [route_length [[ord::get_db_block] findNet $name]]
    set limit [expr {1.2 * $length + 10.0}]
    if {$routed > $limit} {
      lappend failed [format "%s %.1f um (planned %.1f, limit %.1f)" $name $routed $length $limit]
    }
  }
  puts "clock route check: [dict size $::planned] top nets, [llength $failed] past their planned length"
  if {[llength $failed] > 0} {
    error "top nets past their planned length: [join $failed {; }]"
  }
}

proc report_top_routes {} {
  set tech [ord::get_db_tech]
  foreach net $::top_nets {
    set lengths [grt::route_layer_lengths $net]
    set parts {}
    foreach layer [$tech getLayers] length $lengths {
      if {$length ne {} && $length > 0} {
        lappend parts [format "%s %.1f" [$layer getName] [expr {$length / double($::dbu)}]]
      }
    }
    set rule [expr {[$net getNonDefaultRule] eq "NULL" ? "minimum width" : "minimum width, 96 nm spacing"}]
    puts "clock route: [$net getName] ($rule) [join $parts {, }] um"
  }
}
report_top_routes
check_top_routes
if {[info exists ::env(CTS_TRIAL)]} {
  puts "clock levels on the platform's wire model:"
  report_levels
}
clock_parasitics
report_levels
if {[info exists ::env(CTS_TRIAL)]} {
  write_db $::env(CTS_TRIAL)
  exit 0
}
# BALANCING
# Balanced on the global routes. Each round puts BUFx4f buffers in front of
# the leaf drivers of branches that start more than 45 ps ahead of the latest
# sink, as many as the branch's own latest sink allows without passing that
# one. The 35 ps left of the 80 ps budget is for detailed routing. The
# buffers are made in the database, because the resizer's insert_buffer
# reroutes the dirty nets of the whole design after every buffer.
set skew_goal 45.0
set delay_cell BUFx4f_ASAP7_75t_SL
set delay_step 25.0

proc add_delay {driver name} {
  set input [input_of $driver]
  set net [$input getNet]
  set buffer [add_cell $::delay_cell $name [centre_of $driver]]
  set delayed [odb::dbNet_create [ord::get_db_block] ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $input connect $delayed
}

proc leaf_branches {} {
  set sinks [dict create]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    dict set sinks [sta::sta_to_db_pin $pin] 1
  }
  foreach iterm $::macro_pins {
    dict set sinks $iterm 1
  }
  set branches [dict create]
  foreach iterm [dict keys $sinks] {
    set driver [$iterm getNet]
    foreach candidate [$driver getITerms] {
      if {[$candidate isOutputSignal]} {
        dict lappend branches [$candidate getInst] $iterm
      }
    }
  }
  return $branches
}

set added 0
for {set round 1} {$round <= 4} {incr round} {
  set branches_by_driver [leaf_branches]
  set spans {}
  set latest -1e9
  set earliest 1e9
  dict for {driver members} $branches_by_driver {
    set arrivals [lmap iterm $members {arrival_of $iterm}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    dict set spans $driver [list $low $high]
    set latest [expr {max($latest, $high)}]
    set earliest [expr {min($earliest, $low)}]
  }
  puts [format "clock: round %d, sinks from %.1f to %.1f ps, skew %.1f ps" $round $earliest $latest \
    [expr {$latest - $earliest}]]
  set moves {}
  dict for {driver span} $spans {
    lassign $span low high
    set wanted [expr {int(ceil(($latest - $skew_goal - $low) / $delay_step))}]
    set room [expr {int(floor(($latest - $high) / $delay_step))}]
    set count [expr {min($wanted, $room)}]
    if {$count >= 1} {
      lappend moves $driver $count
    }
  }
  if {[llength $moves] == 0} {
    break
  }
  global_route -start_incremental
  foreach {driver count} $moves {
    for {set step 0} {$step < $count} {incr step} {
      add_delay $driver clock_delay_[incr added]
    }
  }
  detailed_placement
  global_route -end_incremental
  clock_parasitics
}
puts "clock: $added delay buffers in front of leaf drivers"
report_levels

# TIMING REPAIR
# Port budgets count from the mean clock arrival at the registers, so the
# SDC is read again on the built tree. Setup is repaired at the slow corner
# on the global routes, and hold at the fast one. The nets that balancing
# changed in the database stay marked invalid until a placement estimate,
# and repair_timing then stops (EST-0104), so one is made before the global
# routes' parasitics are taken again.
read_constraints
estimate_parasitics -placement
signal_parasitics
set hold_margin 10

proc cell_totals {} {
  set count 0
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    incr count
    incr area [expr {[$master getWidth] * [$master getHeight]}]
  }
  return [list $count $area]
}

repair_timing -setup -repair_tns 100

# Hold is repaired on the placement estimate, as before the tree was laid
# out by hand. On global routes the resizer reroutes every dirty net of the
# design after each hold buffer, about a second each for 3,000 endpoints.
# The router's incremental mode is opened first, so that it routes the hold
# buffers' nets at its end.
global_route -start_incremental
estimate_parasitics -placement
set before_hold [cell_totals]
repair_timing -hold -hold_margin $hold_margin

# Shift mode runs both clocks at 10 ns, so only its hold can bind. scan_en
# is left free here, because a clock gate whose test enable is held at 1
# passes no clock edge in OpenSTA and its flops would go untimed.
uplevel #0 [list source $flow_root/constraints/shift.sdc]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
read_constraints
lassign [cell_totals] count area
set hold_count [expr {$count - [lindex $before_hold 0]}]
set hold_area [expr {double($area - [lindex $before_hold 1]) / $dbu / $dbu}]

# LEGALIZATION
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

# REPORTS
# Timing on the platform's wire model. The global routes' parasitics with
# the clock wire model are kept beside the database for the clock report.
signal_parasitics
set timing_report $report_dir/6_cts.timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack \
  -fields {slew capacitance input_pin fanout} -digits 1 > $timing_report
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -digits 1 >> $timing_report
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
clock_parasitics
estimate_parasitics -global_routing -spef_file $design_dir/6_cts.spef
report_top_routes
report_levels
report_design_area

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "cells: %d, SLVT %d (%.1f%%, limit 28%%), hold cells %d (%.1f um2)" $cells $slvt \
  [expr {100.0 * $slvt / $cells}] $hold_count $hold_area]

write_db $design_dir/6_cts.odb
