# Shared by the cell scripts of the functional ECOs. The caller sets stage
# and start_stage before it sources this file.
source [file join [file dirname [info script]] .. flow common.tcl]

set ::clock_tree_built 1
load_stage $start_stage
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach corner {slow fast} {
  read_spef -corner $corner $design_dir/$start_stage.spef
}
set new_cells {}
set new_nets {}

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "$::stage: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$::stage: [$inst getName]/$pin is on no net"
  }
  return [$iterm getNet]
}

proc master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "$::stage: no master $name"
  }
  return $master
}

proc d_slack {inst} {
  return [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"] slack_max]
}

# FILL WINDOW
# Fill gives up its sites around the given cells, where the new cells go.
# Every other cell stays locked.
proc clear_fill {cells margin_um} {
  set margin [expr {round($margin_um * $::dbu)}]
  set x0 INF
  set y0 INF
  set x1 -INF
  set y1 -INF
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin] - $margin)}]
    set y0 [expr {min($y0, [$box yMin] - $margin)}]
    set x1 [expr {max($x1, [$box xMax] + $margin)}]
    set y1 [expr {max($y1, [$box yMax] + $margin)}]
  }
  set removed {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  puts [format "$::stage: %d fill cells removed in (%.2f %.2f) to (%.2f %.2f) um" [llength $removed] \
    [expr {double($x0) / $::dbu}] [expr {double($y0) / $::dbu}] [expr {double($x1) / $::dbu}] \
    [expr {double($y1) / $::dbu}]]
  return $removed
}

# NEW CELLS
proc add_cell {name master_name location} {
  set inst [odb::dbInst_create $::block [master $master_name] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::new_nets $net
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$::stage: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

# LEGALIZATION AND ROUTE
# Only the new cells move. The new nets and every net that gained or lost a
# pin lose their wires and get a new global route.
proc legalize_and_release {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $::new_cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst $::new_cells {
    lassign [$inst getLocation] x y
    puts [format "  %s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  }

  set touched {}
  foreach inst $::new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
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
  puts "$::stage: [dict size $touched] nets to route"
}

proc write_cells {removed_fill} {
  set channel [open $::design_dir/$::stage.cells w]
  foreach inst $::new_cells {
    puts $channel [$inst getName]
  }
  close $channel
  set channel [open $::design_dir/$::stage.fill w]
  puts $channel [join $removed_fill \n]
  close $channel
  write_db $::design_dir/${::stage}_cells.odb
}
