source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_vias_pairs.tcl]

# The moves of flow/eco_vias.tcl, on the ECO stage's routed database. The
# moved cells' nets and the top nets lose their wires, and the database
# goes to 8_vias_moved.odb for the route.
set ::clock_tree_built 1
load_stage 8_eco_route
set block [ord::get_db_block]

set pairs [v1_pairs]

# MOVES
# A cell moves along its row by the fewest sites, up to three either way,
# to a place that overlaps no other instance and stays in the core.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
proc is_free {inst x} {
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set y0 [$box yMin]
  set y1 [$box yMax]
  if {$x < [$::core xMin] || $x + $width > [$::core xMax]} {
    return 0
  }
  foreach other [$::block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set b [$other getBBox]
    if {[$b xMin] < $x + $width && [$b xMax] > $x && [$b yMin] < $y1 && [$b yMax] > $y0} {
      return 0
    }
  }
  return 1
}

set moved {}
foreach pair $pairs {
  lassign $pair kind_a owner_a kind_b owner_b
  if {$kind_a eq "cell"} {
    set name $owner_a
  } elseif {$kind_b eq "cell"} {
    set name $owner_b
  } else {
    error "eco vias: two routed cuts of $owner_a and $owner_b are too close, which this stage does not mend"
  }
  if {[dict exists $moved $name]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco vias: no instance $name"
  }
  lassign [$inst getLocation] x y
  set place ""
  foreach step {-1 1 -2 2 -3 3} {
    if {[is_free $inst [expr {$x + $step * $site_width}]]} {
      set place [expr {$x + $step * $site_width}]
      break
    }
  }
  if {$place eq ""} {
    # No free place: the cell is mirrored in its place, which keeps its
    # outline and rails and moves its pins.
    dict set moved $name [list flip [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]]
  } else {
    dict set moved $name [list move $place]
  }
}

if {[dict size $moved] == 0} {
  puts "eco vias: no cell moves"
  exit 4
}

global_route -start_incremental
set touched {}
dict for {name move} $moved {
  lassign $move kind to
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set before [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$kind eq "move"} {
    $inst setLocation $to [lindex [$inst getLocation] 1]
    puts [format "eco vias: %s moves from x %.3f to %.3f um" $name [expr {[lindex $before 0] / 1000.0}] \
      [expr {$to / 1000.0}]]
  } else {
    set from [$inst getOrient]
    $inst setOrient $to
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [lindex $before 0] - [$box xMin]}] [expr {$y + [lindex $before 1] - [$box yMin]}]
    set box [$inst getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $before} {
      error "eco vias: $name changed its outline when mirrored"
    }
    puts "eco vias: $name is mirrored from $from to $to in its place"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set top_nets 0
foreach net [$block getNets] {
  if {[regexp {^clock_(root|spine_[0-9]+|h[0-9]+_[0-9]+|tap_[0-9]+)_net$} [$net getName]]} {
    dict set touched [$net getName] $net
    incr top_nets
  }
}
if {$top_nets == 0} {
  error "eco vias: no top net of the tree"
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
global_connect
check_placement -verbose
puts "eco vias: [dict size $touched] nets to route again, $top_nets of them top nets"
write_db $design_dir/8_vias_moved.odb
