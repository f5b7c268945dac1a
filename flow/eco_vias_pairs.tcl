# The V1 pairs of flow/eco_vias.tcl, sourced by its two sessions.

set corner_limit 23
set grid_step 200

# A master's V1 cuts, in its own coordinates.
array set master_cuts {}
proc master_v1 {master} {
  set name [$master getName]
  if {[info exists ::master_cuts($name)]} {
    return $::master_cuts($name)
  }
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  set cuts {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "V1"} {
      lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set ::master_cuts($name) $cuts
  return $cuts
}

proc placed_cut {inst cut} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set w [$master getWidth]
  set h [$master getHeight]
  lassign $cut a b c d
  switch [$inst getOrient] {
    R0 {return [list [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}]]}
    MX {return [list [expr {$x + $a}] [expr {$y + $h - $d}] [expr {$x + $c}] [expr {$y + $h - $b}]]}
    MY {return [list [expr {$x + $w - $c}] [expr {$y + $b}] [expr {$x + $w - $a}] [expr {$y + $d}]]}
    R180 {return [list [expr {$x + $w - $c}] [expr {$y + $h - $d}] [expr {$x + $w - $a}] [expr {$y + $h - $b}]]}
    default {error "eco vias: [$inst getName] has orientation [$inst getOrient]"}
  }
}

# Every V1 cut of the block, cells' and routed, in a grid of 200 nm
# squares, and the pairs closer than the limit corner to corner. Two cuts
# of cells are the cells' own layout and are left out.
proc v1_pairs {} {
  array set grid {}
  set cell_cuts 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach cut [master_v1 [$inst getMaster]] {
      set rect [placed_cut $inst $cut]
      lappend grid([expr {[lindex $rect 0] / $::grid_step}],[expr {[lindex $rect 1] / $::grid_step}]) \
        [list $rect cell [$inst getName]]
      incr cell_cuts
    }
  }
  set routed_cuts 0
  array set via_cut {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set itr [odb::dbWirePathItr]
    $itr begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          error "eco vias: [$net getName] has a via that is not a technology via"
        }
        set name [$via getName]
        if {![info exists via_cut($name)]} {
          set cut {}
          set xs {}
          set ys {}
          foreach box [$via getBoxes] {
            lappend xs [$box xMin]
            lappend ys [$box yMin]
            if {[[$box getTechLayer] getName] eq "V1"} {
              set cut [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
          set via_cut($name) [list $cut [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys]]
        }
        lassign $via_cut($name) cut x0 y0
        if {$cut eq ""} {
          continue
        }
        set dx [expr {[$shape xMin] - $x0}]
        set dy [expr {[$shape yMin] - $y0}]
        lassign $cut a b c d
        set rect [list [expr {$dx + $a}] [expr {$dy + $b}] [expr {$dx + $c}] [expr {$dy + $d}]]
        lappend grid([expr {[lindex $rect 0] / $::grid_step}],[expr {[lindex $rect 1] / $::grid_step}]) \
          [list $rect net [$net getName]]
        incr routed_cuts
      }
    }
  }
  if {$cell_cuts == 0 || $routed_cuts == 0} {
    error "eco vias: $cell_cuts cell and $routed_cuts routed V1 cuts"
  }
  set pairs {}
  foreach key [array names grid] {
    lassign [split $key ,] i j
    set near {}
    foreach di {-1 0 1} {
      foreach dj {-1 0 1} {
        set other [expr {$i + $di}],[expr {$j + $dj}]
        if {[info exists grid($other)]} {
          lappend near {*}$grid($other)
        }
      }
    }
    foreach first $grid($key) {
      lassign $first rect_a kind_a owner_a
      foreach second $near {
        lassign $second rect_b kind_b owner_b
        if {$kind_a eq "cell" && $kind_b eq "cell"} {
          continue
        }
        # Each pair once.
        if {[string compare $first $second] >= 0} {
          continue
        }
        lassign $rect_a a0 a1 a2 a3
        lassign $rect_b b0 b1 b2 b3
        set gap_x [expr {max($a0, $b0) - min($a2, $b2)}]
        set gap_y [expr {max($a1, $b1) - min($a3, $b3)}]
        if {$gap_x > 0 && $gap_y > 0 && hypot($gap_x, $gap_y) < $::corner_limit} {
          lappend pairs [list $kind_a $owner_a $kind_b $owner_b [expr {hypot($gap_x, $gap_y)}] \
            [expr {$a0 / 1000.0}] [expr {$a1 / 1000.0}]]
        }
      }
    }
  }
  puts "eco vias: $cell_cuts V1 cuts of cells, $routed_cuts routed, [llength $pairs] pairs under $::corner_limit nm"
  foreach pair $pairs {
    puts [format "eco vias: %s %s and %s %s, %.1f nm corner to corner at %.3f, %.3f um" {*}$pair]
  }
  return $pairs
}
