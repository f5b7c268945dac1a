source [file join [file dirname [info script]] .. flow common.tcl]
source [file join $flow_root flow scan.tcl]

# The placed database of the CI flow, or another one to check.
set database $design_dir/4_gpl.odb
if {[info exists ::env(FLOORPLAN_CHECK_DB)]} {
  set database $::env(FLOORPLAN_CHECK_DB)
}
set netlist [file join [file dirname $database] 1_synth.v]
set chains_file [file join [file dirname $database] chains.txt]
if {[info exists ::env(FLOORPLAN_CHECK_CHAINS)]} {
  set chains_file $::env(FLOORPLAN_CHECK_CHAINS)
}

set failures 0

# Runs one item. An item that fails or cannot be read counts as a failure.
proc item {name body} {
  if {[catch {uplevel 1 $body} result]} {
    puts "FAIL $name: $result"
    incr ::failures
  } else {
    puts "PASS $name: $result"
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

read_db $database
set block [ord::get_db_block]

# SELF-TEST
# With FLOORPLAN_CHECK_PERTURB set, the loaded copy gets one fault for each
# item below, and every item must then fail: a die 5 um narrower, a row in a
# halo, a channel pin moved to the east edge, the sample buffer turned, a
# broken chain, M6 as the top routing layer and 30% of the cells in SLVT.
if {[info exists ::env(FLOORPLAN_CHECK_PERTURB)]} {
  set box [$block getDieArea]
  set narrow [expr {[$box xMax] - 5000}]
  set narrow_die [odb::Rect]
  $narrow_die init [$box xMin] [$box yMin] $narrow [$box yMax]
  $block setDieArea $narrow_die
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      set sample $inst
    }
  }
  set box [$sample getBBox]
  odb::dbRow_create $block perturbed_row [[lindex [$block getRows] 0] getSite] [$box xMax] [$box yMin] \
    R0 HORIZONTAL 10 54
  $sample setPlacementStatus PLACED
  $sample setOrient R0
  place_pin -pin_name {s_chan_tdata[0]} -layer M4 -location [list [expr {$narrow / 1000.0}] 80.0] \
    -force_to_die_boundary
  [[[lindex [[[$block findBTerm {scan_in[3]}] getNet] getITerms] 0] getInst] findITerm SI] disconnect
  $block setMaxRoutingLayer 6
  set swapped 0
  set target [expr {[llength [$block getInsts]] * 3 / 10}]
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$swapped < $target && [string match *_L $name]} {
      set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
      if {$twin ne "NULL"} {
        $inst swapMaster $twin
        incr swapped
      }
    }
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]

# UTILIZATION
# Synthesized cell area, from the netlist, plus macro area over the core,
# at 52% within the half point that whole rows allow.
item utilization {
  set masters {}
  set channel [open $netlist]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*((?:\S+_ASAP7_75t_\S+)|(?:fake\S+))\s+\S} $line -> master]} {
      dict incr masters $master
    }
  }
  close $channel
  set cell_area 0.0
  set macro_area 0.0
  dict for {name count} $masters {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "netlist cell $name has no LEF"
    }
    set area [expr {$count * [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  if {abs($utilization - 52.0) > 0.5 || abs($aspect - 1.6) > 0.002} {
    error [format "utilization %.2f%%, aspect %.3f" $utilization $aspect]
  }
  format "cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, %.2f%%, aspect %.3f" $cell_area $macro_area \
    [um [$core dx]] [um [$core dy]] $utilization $aspect
}

# KEEP-OUTS
# Every macro carries a 2 um halo, and no row and no cell reaches into one.
set halo 2.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
item keep-outs {
  set margin [expr {round($halo * [$block getDbUnitsPerMicron])}]
  set keep_outs {}
  foreach macro $macros {
    set box [$macro getHalo]
    if {$box eq "NULL" || [$box xMin] < $margin || [$box yMin] < $margin || [$box xMax] < $margin || [$box yMax] < $margin} {
      error "[$macro getName] has no 2 um halo"
    }
    set outer [$macro getBBox]
    lappend keep_outs [list [expr {[$outer xMin] - $margin}] [expr {[$outer yMin] - $margin}] \
      [expr {[$outer xMax] + $margin}] [expr {[$outer yMax] + $margin}]]
  }
  set objects [$block getRows]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      lappend objects $inst
    }
  }
  set inside {}
  foreach object $objects {
    set box [$object getBBox]
    foreach keep_out $keep_outs {
      lassign $keep_out x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend inside [$object getName]
      }
    }
  }
  if {[llength $inside] > 0} {
    error "[llength $inside] rows or cells in macro halos, first [lrange $inside 0 4]"
  }
  format "%d macros with 2 um halos, no row or cell inside" [llength $macros]
}

# PIN SIDES
item "pin sides" {
  set wrong {}
  set sides {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    switch -glob $name {
      s_samp_* - s_chan_* { set expected west }
      m_llr_* { set expected east }
      core_clk { set expected north }
      default { set expected south }
    }
    set pins [$term getBPins]
    if {[llength $pins] != 1} {
      error "$name has [llength $pins] pins"
    }
    set box [[lindex $pins 0] getBBox]
    set side {}
    if {[$box xMin] == [$die xMin]} { lappend side west }
    if {[$box xMax] == [$die xMax]} { lappend side east }
    if {[$box yMin] == [$die yMin]} { lappend side south }
    if {[$box yMax] == [$die yMax]} { lappend side north }
    if {$side ne $expected} {
      lappend wrong "$name on {$side}"
    }
    dict incr sides $expected
    if {$name eq "core_clk"} {
      set corner_distance [um [expr {hypot([$box xMin] - [$die xMin], [$die yMax] - [$box yMax])}]]
      if {$corner_distance > 5.0} {
        lappend wrong [format "core_clk %.1f um from the north-west corner" $corner_distance]
      }
    }
  }
  if {[llength $wrong] > 0} {
    error "[llength $wrong] misplaced: [lrange $wrong 0 4]"
  }
  format "west %d, east %d, south %d, north %d (core_clk %.1f um from the corner)" [dict get $sides west] \
    [dict get $sides east] [dict get $sides south] [dict get $sides north] $corner_distance
}

# MACRO ORIENTATION
# Channel macros face each other in pairs across a 10 um pin channel, mirrored
# one to the west, set A (banks 0 and 1) in the north row and set B in the
# south row, each row within one track of its core edge. The Gram halves face
# each other the same way. The pair-word and sample macros face east, the MF
# buffer west.
item "macro orientation" {
  set track 48
  set checked 0
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    set orient [$macro getOrient]
    switch [[$macro getMaster] getName] {
      fakeram_256x64 {
        if {![regexp {bank[^0-9]*([0-9]+)\D+([0-9]+)} $name -> bank slice]} {
          error "no bank in $name"
        }
        set expected [expr {$bank % 2 == 0 ? "MY" : "R0"}]
        if {$bank < 2} {
          set flush [expr {abs([$core yMax] - [$box yMax]) < $track}]
        } else {
          set flush [expr {abs([$box yMin] - [$core yMin]) < $track}]
        }
        if {!$flush} {
          error "$name is not flush with its core edge"
        }
        set pair($bank,$slice) $macro
      }
      fakeram_256x128 {
        if {[string match -nocase *pair* $name]} {
          set expected MY
        } elseif {[regexp {_lo\M|\[0\]} $name]} {
          set expected MY
          set gram(lower) $macro
        } else {
          set expected R0
          set gram(upper) $macro
        }
        if {abs([$core yMax] - [$box yMax]) >= $track} {
          error "$name is not flush with the north core edge"
        }
      }
      fakeregfile_128x64 { set expected MY }
      fakeregfile_32x46 { set expected R0 }
      default { error "unexpected macro $name" }
    }
    if {$orient ne $expected} {
      error "$name is $orient, planned $expected"
    }
    incr checked
  }
  set faces {}
  for {set bank 0} {$bank < 4} {incr bank 2} {
    for {set slice 0} {$slice < 3} {incr slice} {
      lappend faces [list $pair($bank,$slice) $pair([expr {$bank + 1}],$slice)]
    }
  }
  lappend faces [list $gram(lower) $gram(upper)]
  foreach face $faces {
    lassign $face west east
    set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {abs($gap - 10.0) > 0.06 || [[$west getBBox] yMin] != [[$east getBBox] yMin]} {
      error [format "[$west getName] and [$east getName] do not face across a 10 um channel (%.3f um)" $gap]
    }
  }
  format "%d macros as planned, %d pin channels of 10 um" $checked [llength $faces]
}

# SCAN CHAINS
# Each chain is traced in the database from scan_in[i] through SI and QN to
# scan_out[i], and must match the order written for the shift simulation.
# Repair may have put buffers on the scan nets, so they are followed.
proc scan_loads {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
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
  return [list $flops $ports]
}

item chains {
  set written {}
  set channel [open $chains_file]
  set current {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) clock (\S+) length (\d+)} $line -> index clock length]} {
      set current $index
      dict set written $index clock $clock
      dict set written $index flops {}
    } elseif {$line ne ""} {
      dict with written $current {
        lappend flops $line
      }
    }
  }
  close $channel

  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
      set on_chain([$inst getName]) 0
    }
  }
  set chain_count [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] {scan_in\[*}]]
  if {$chain_count != 17 || [dict size $written] != 17} {
    error "$chain_count scan inputs and [dict size $written] written chains, expected 17"
  }

  set core_lengths {}
  for {set index 0} {$index < 17} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set order {}
    set chain_flops {}
    while {1} {
      lassign [scan_loads $net] next ports
      if {[llength $next] == 0} {
        break
      }
      if {[llength $next] > 1} {
        error "chain $index forks after [llength $order] flops"
      }
      set flop [lindex $next 0]
      if {[incr on_chain([$flop getName])] > 1} {
        error "[$flop getName] is on two chains"
      }
      lappend order [string map {\\ {}} [$flop getName]]
      lappend chain_flops $flop
      set net [[$flop findITerm QN] getNet]
    }
    if {"scan_out\[$index\]" ni $ports} {
      error "chain $index does not reach scan_out\[$index\]"
    }
    if {$order ne [dict get $written $index flops] || [dict get $written $index clock] ne [expr {$index < 16 ? "core_clk" : "ring_clk"}]} {
      error "chain $index differs from $chains_file"
    }
    set last [lindex $chain_flops end]
    lassign [scan_source [[$last findITerm D] getNet]] kind source
    if {($kind eq "port" && $source in $scan_reset_ports) ||
        ($kind eq "inst" && [string match SDFH* [[$source getMaster] getName]] &&
         [lindex [scan_clock $source] 0] ne [lindex [scan_clock $last] 0])} {
      error "chain $index ends on the synchronizer stage [$last getName]"
    }
    set clocks [lsort -unique [lmap flop $chain_flops {lindex [scan_clock $flop] 0}]]
    set expected [expr {$index < 16 ? "core_clk" : "ring_clk"}]
    if {$clocks ne $expected} {
      error "chain $index is clocked by $clocks, expected $expected"
    }
    if {$index < 16} {
      lappend core_lengths [llength $order]
    } else {
      set ring_length [llength $order]
    }
  }
  set missing [llength [lsearch -all [lmap {name count} [array get on_chain] {set count}] 0]]
  if {$missing > 0} {
    error "$missing of $scan_flops scan flops are on no chain"
  }
  set longest [tcl::mathfunc::max {*}$core_lengths]
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  set spread [expr {100.0 * ($longest - $shortest) / $longest}]
  if {$spread > 5.0} {
    error [format "core chains %d to %d flops, %.1f%% apart" $shortest $longest $spread]
  }
  format "17 chains over %d flops, core %d to %d (%.2f%% apart), ring %d" $scan_flops $shortest $longest $spread $ring_length
}

# THRESHOLD VOLTAGES
# At most 28% of the standard cells are SLVT. Taps and fill do not count.
item "SLVT share" {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {100.0 * $slvt / $cells}]
  if {$share > 28.0} {
    error [format "%d of %d cells SLVT, %.1f%%" $slvt $cells $share]
  }
  format "%d of %d cells SLVT, %.1f%%" $slvt $cells $share
}

# ROUTING LAYERS
item "routing layers" {
  set top [[ord::get_db_tech] findLayer M7]
  set top_level [$top getRoutingLevel]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
      error "the technology has [$layer getName] above M7"
    }
  }
  if {[$block getMaxRoutingLayer] != $top_level} {
    error "the database's top routing layer is level [$block getMaxRoutingLayer]"
  }
  foreach setting [list $signal_layers $clock_layers] {
    if {[lindex [split $setting -] end] ne "M7"} {
      error "the flow routes up to [lindex [split $setting -] end]"
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
          error "[$net getName] has a wire on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  format "signal %s, clock %s, database top layer M7, no shape above it" $signal_layers $clock_layers
}

if {$failures > 0} {
  puts "floorplan check: $failures items failed"
  exit 1
}
puts "floorplan check: all items passed"
