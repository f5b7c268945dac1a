# Slew and hold swaps on the routed database, sourced by finish.tcl after
# the setup swaps, with the routed ECO's parasitics loaded.
#
# The ECO's route lays every net again, so slews and hold slacks after it
# differ from the estimates on which the ECO placed its cells: in the first
# run with the full route, two delay cells' nets came out at 326 and
# 350 ps of slew at SS, and one Gram memory's write data at -1.7 ps of hold
# at FF (runs/eco-route.rst, run 6). A cell's LVT, RVT and SLVT flavours
# share footprint and pins, so the misses are mended by swaps that need no
# new wire: the driver of a pin over its slew limit takes a faster flavour,
# and cells on a path that misses hold take a slower one, where setup can
# pay for it.

set ::flavour_order {SL L R}

# The next flavour of a master in the given direction (1 slower, -1 faster),
# or NULL where there is none with the same footprint.
proc flavour_step {master direction} {
  if {![regexp {^(.*)_(SL|L|R)$} [$master getName] match base flavour]} {
    return NULL
  }
  set index [expr {[lsearch $::flavour_order $flavour] + $direction}]
  if {$index < 0 || $index >= [llength $::flavour_order]} {
    return NULL
  }
  set other [[ord::get_db] findMaster ${base}_[lindex $::flavour_order $index]]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return NULL
  }
  return $other
}

proc swap_to {inst master reason} {
  puts "eco swap: [$inst getName] [[$inst getMaster] getName] -> [$master getName] ($reason)"
  $inst swapMaster $master
  lappend ::extra_swaps [list [$inst getName] [$master getName]]
}

# Pins within the margin of their slew limit. The kit's Liberty gives the
# cells 320 ps at both corners and the macros 4,000 ps. A design limit lower
# by the margin makes report_check_types list them, and a design limit of
# 4,000 ps afterwards leaves the Liberty limits in force again, since the
# tighter one counts. The margin covers the difference between this
# extraction and sign-off's: the first final database with these swaps had
# one pin at 319.3 ps.
set ::cell_slew_limit 320.0
proc slew_violators {margin} {
  set_max_transition [expr {$::cell_slew_limit - $margin}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 2
  set text [sta::redirect_string_end]
  set_max_transition 4000 [current_design]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line match pin]} {
      lappend pins $pin
    } elseif {[regexp {VIOLATED} $line]} {
      error "eco swap: cannot read the slew line '$line'"
    }
  }
  return $pins
}

# The driver of each such pin's net takes a faster flavour, up to two
# steps.
proc swap_for_slew {margin} {
  set swapped 0
  for {set round 0} {$round < 2} {incr round} {
    set drivers {}
    foreach name [slew_violators $margin] {
      set pin [get_pins $name]
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        dict set drivers [$inst getName] $inst
      }
    }
    if {[dict size $drivers] == 0} {
      break
    }
    dict for {name inst} $drivers {
      set faster [flavour_step [$inst getMaster] -1]
      if {$faster ne "NULL"} {
        swap_to $inst $faster slew
        incr swapped
      }
    }
  }
  return $swapped
}

# Data cells on the worst hold path to an endpoint, from the start.
proc hold_path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst ne "NULL" && [lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}

# Every endpoint with hold slack below the target in the current mode, and
# the data cells of its worst path.
proc hold_misses_now {target} {
  set misses {}
  foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $target] {
    set name [get_full_name [get_property $path endpoint]]
    if {![dict exists $misses $name]} {
      dict set misses $name [hold_path_cells $path]
    }
  }
  return $misses
}

proc use_mode {mode} {
  read_constraints
  if {$mode eq "shift"} {
    uplevel #0 [list source $::flow_root/constraints/shift.sdc]
    unset_case_analysis [get_ports scan_en]
  }
}

# Cells on a missing path take a slower flavour one at a time, from the
# start of the path, where their output's setup slack in func stays above
# the margin, until the endpoint meets the target.
proc swap_for_hold {target setup_margin} {
  set swapped 0
  foreach mode {func shift} {
    for {set round 0} {$round < 4} {incr round} {
      use_mode $mode
      set misses [hold_misses_now $target]
      if {[dict size $misses] == 0} {
        break
      }
      set candidates {}
      dict for {endpoint cells} $misses {
        foreach inst $cells {
          if {[dict exists $candidates [$inst getName]]} {
            continue
          }
          set slower [flavour_step [$inst getMaster] 1]
          if {$slower ne "NULL"} {
            dict set candidates [$inst getName] [list $inst $slower $endpoint]
            break
          }
        }
      }
      use_mode func
      set count 0
      dict for {name candidate} $candidates {
        lassign $candidate inst slower endpoint
        set worst INF
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            set slack [get_property [get_pins $name/[[$iterm getMTerm] getName]] slack_max]
            if {$worst eq "INF" || $slack < $worst} {
              set worst $slack
            }
          }
        }
        if {$worst ne "INF" && $worst > $setup_margin} {
          swap_to $inst $slower "hold at $endpoint, $mode"
          incr count
        }
      }
      incr swapped $count
      if {$count == 0} {
        break
      }
    }
  }
  read_constraints
  return $swapped
}
