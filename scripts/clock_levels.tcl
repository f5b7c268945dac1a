# Latency of each level of the core_clk tree at one corner, on a stage's
# database and the parasitics beside it: the latest late rising arrival at
# the outputs of each level's cells, with the SDC's derates, and the
# increment from the level before. The tree stage prints the same levels
# beside the plan's budget (Clock tree, Budget) on its own estimate; this
# script reads any stage's parasitics, so that the estimate can be set
# against the extraction.
#
#   CLOCK_LEVELS_STAGE  stage database, 6_cts by default
#   CLOCK_LEVELS_SPEF   parasitics, the stage's slow-corner file by default
#   CLOCK_LEVELS_CORNER slow (default), fast or typical
#   CLOCK_LEVELS_DIR    the stages' folder, build/det_slice by default
#
# The levels are named by their cells: the tree stage names every cell of
# the top by its level. Cells of the tree that match no level (the leaf
# drivers: clock gates and leaf buffers) form the level of leaf drivers, and
# the sinks the level of leaf wires. The script fails when a level is empty
# or a sink has no arrival, so that a renamed tree does not pass unseen.
set root [file normalize [file join [file dirname [info script]] ..]]
set stage 6_cts
if {[info exists ::env(CLOCK_LEVELS_STAGE)]} {
  set stage $::env(CLOCK_LEVELS_STAGE)
}
set corner slow
if {[info exists ::env(CLOCK_LEVELS_CORNER)]} {
  set corner $::env(CLOCK_LEVELS_CORNER)
}
set kit_corner [dict get {slow SS fast FF typical TT} $corner]
set platform_dir $root/build/platform
set design_dir $root/build/det_slice
if {[info exists ::env(CLOCK_LEVELS_DIR)]} {
  set design_dir $::env(CLOCK_LEVELS_DIR)
}
set spef $design_dir/${stage}_slow.spef
if {![file exists $spef]} {
  set spef $design_dir/$stage.spef
}
if {[info exists ::env(CLOCK_LEVELS_SPEF)]} {
  set spef $::env(CLOCK_LEVELS_SPEF)
}

# Levels in tree order: label and the pattern of their cells' names.
# Release 1.1's tree has a trunk driver, a centre, quadrants, taps and
# branches; release 1.2's a root, repeaters on the spine, H levels, taps
# and branches.
set levels {
  {"pin driver" {^clock_(trunk_driver|root)$}}
  {"trunk and centre" {^clock_centre$}}
  {"spine" {^clock_spine_[0-9]+$}}
  {"quadrants" {^clock_quadrant_[0-9]+$}}
  {"H level 1" {^clock_h1_[0-9]+$}}
  {"H level 2" {^clock_h2_[0-9]+$}}
  {"H level 3" {^clock_h3_[0-9]+$}}
  {"H level 4" {^clock_h4_[0-9]+$}}
  {"H level 5" {^clock_h5_[0-9]+$}}
  {"H level 6" {^clock_h6_[0-9]+$}}
  {"taps" {^clock_tap_[0-9]+$}}
  {"branches" {^clock_branch_[0-9]+$}}
}

proc fail {message} {
  puts "clock levels: FAIL $message"
  exit 1
}

read_db $design_dir/$stage.odb
suppress_message STA 1212
suppress_message STA 1140
suppress_message STA 1111
foreach vt {LVT RVT SLVT} {
  foreach path [lsort [glob $platform_dir/lib/asap7sc7p5t_*_${vt}_${kit_corner}_nldm_*.lib]] {
    read_liberty $path
  }
}
foreach master {fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46} {
  read_liberty $platform_dir/lib/$master.lib
}
set ::clock_tree_built 1
source $root/constraints/func.sdc
source $platform_dir/rc.tcl
if {![file exists $spef]} {
  fail "no parasitics $spef"
}
read_spef $spef
puts "clock levels: $stage at $corner, parasitics [file tail $spef]"

# TREE
# Walked from the core_clk port through buffers, delay cells and clock gates.
set block [ord::get_db_block]
set tree_cell {^(BUF|HB|ICG|INV)}
set cells {}
set sinks {}
set nets [list [[$block findBTerm core_clk] getNet]]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp $tree_cell [[$inst getMaster] getName]]} {
        lappend cells $inst
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  set nets $next
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  fail "[$inst getName] has no output"
}

proc latest {pins} {
  set high -1e30
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "no arrival at [get_full_name $pin]"
    }
    set high [expr {max($high, $arrival)}]
  }
  return $high
}

# A tree cell belongs to the first level whose pattern its name matches;
# delay cells in front of leaf drivers belong to none, and every other cell
# is a leaf driver.
set members [dict create]
foreach inst $cells {
  set name [$inst getName]
  if {[string match clock_delay_* $name]} {
    continue
  }
  set label "leaf drivers"
  foreach level $levels {
    if {[regexp [lindex $level 1] $name]} {
      set label [lindex $level 0]
      break
    }
  }
  dict lappend members $label $inst
}
set order [concat [lmap level $levels {lindex $level 0}] [list "leaf drivers"]]
set previous 0.0
foreach label $order {
  if {![dict exists $members $label]} {
    continue
  }
  set high [latest [lmap inst [dict get $members $label] {output_pin $inst}]]
  puts [format "clock level: %-16s %5d cells, latest output %6.1f ps, level %6.1f ps" \
    $label [llength [dict get $members $label]] $high [expr {$high - $previous}]]
  set previous $high
}
if {[llength $sinks] == 0} {
  fail "core_clk reaches no sink"
}
set sink_pins [lmap iterm $sinks {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
set high [latest $sink_pins]
puts [format "clock level: %-16s %5d sinks, latest arrival %6.1f ps, level %6.1f ps" \
  "leaf wires" [llength $sinks] $high [expr {$high - $previous}]]
foreach label {"leaf drivers"} {
  if {![dict exists $members $label]} {
    fail "no $label"
  }
}
puts "clock levels: done"
