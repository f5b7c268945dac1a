set root [file normalize [file join [file dirname [info script]] ..]]
set view_dir $root/build/det_slice/views
if {$argc > 0} {
  set view_dir [lindex $argv 0]
}
set top det_slice
set failures 0

proc item {name body} {
  if {[catch {uplevel 1 $body} result]} {
    puts "FAIL $name: $result"
    incr ::failures
  } else {
    puts "PASS $name: $result"
  }
}

proc lines_of {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return [split $text \n]
}

# The clock-to-output delay of every output at the lightest load of its
# table, the larger of rise and fall, as {pin ps ...}. The lightest load is
# taken because a model that mixes corners can keep the fast load slope on
# top of a slow delay, which then passes at heavy loads.
proc clock_to_output {path} {
  set found {}
  set pin ""
  set kind ""
  set table ""
  foreach line [lines_of $path] {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
      set kind ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set kind ""
    } elseif {[regexp {timing_type : (\w+)} $line -> kind]} {
    } elseif {[regexp {^\s*(\w+)\(\w*\) \{} $line -> table]} {
    } elseif {$kind in {rising_edge falling_edge} && $table in {cell_rise cell_fall} &&
              [regexp {values\("([^"]+)"\)} $line -> values]} {
      set delay [lindex [split [string map {" " ""} $values] ,] 0]
      if {![dict exists $found $pin] || $delay > [dict get $found $pin]} {
        dict set found $pin $delay
      }
    }
  }
  return $found
}

# FILES
set names [list $top.gds $top.lef $top.pins.txt $top.v ${top}_phys.v ${top}_func.sdc ${top}_shift.sdc \
  $top.chains.txt]
foreach corner {slow fast} {
  lappend names ${top}_$corner.lib ${top}_$corner.spef
}
item "files" {
  set missing {}
  foreach name $names {
    if {![file exists $view_dir/$name]} {
      lappend missing "$name (missing)"
    } elseif {[file size $view_dir/$name] == 0} {
      lappend missing "$name (empty)"
    }
  }
  if {[llength $missing] > 0} {
    error [join $missing {, }]
  }
  format "%d views in %s" [llength $names] $view_dir
}

# LAYOUT
# The GDS copy gets the same layer check as make gds-check.
item "layout" {
  if {[catch {exec python3 $root/scripts/check_gds_layers.py $view_dir/$top.gds 2>@1} output]} {
    set failed [lsearch -all -inline [split $output \n] FAIL*]
    error [expr {[llength $failed] > 0 ? [lindex $failed 0] : [lindex [split [string trim $output] \n] end]}]
  }
  string map {"PASS: " ""} [lindex [split [string trim $output] \n] end]
}

# PIN ORDER
# One row per signal port, each on a die edge and a layer of the stack.
set pin_order {}
item "pin order" {
  set rows [lrange [lsearch -all -inline -not -exact [lines_of $view_dir/$top.pins.txt] ""] 1 end]
  set sides {north 0 east 0 south 0 west 0}
  foreach row $rows {
    lassign $row name side layer x y
    if {[llength $row] != 5 || ![dict exists $sides $side] || ![regexp {^M[1-7]$} $layer] ||
        ![string is double -strict $x] || ![string is double -strict $y]} {
      error "unreadable row: $row"
    }
    if {[dict exists $pin_order $name]} {
      error "$name is listed twice"
    }
    dict set pin_order $name $layer
    dict incr sides $side
  }
  if {[dict size $pin_order] == 0} {
    error "no port"
  }
  format "%d signal ports: %s" [dict size $pin_order] $sides
}

# ABSTRACT
# Implant layers are allowed, routing and cut layers only up to M7. Every
# port of the pin order is a pin on its layer, the supplies have pin shapes
# on M7, where the feed points are, and M1 to M7 are obstructed.
item "abstract" {
  set layers {}
  set pins {}
  set uses {}
  set obstructed {}
  set pin ""
  set inside 0
  set in_obs 0
  foreach line [lines_of $view_dir/$top.lef] {
    if {[regexp "^MACRO $top\\s*$" $line]} {
      set inside 1
    } elseif {[regexp "^END $top\\s*$" $line]} {
      set inside 0
    } elseif {!$inside} {
      continue
    } elseif {[regexp {^\s*PIN (\S+)} $line -> pin]} {
      dict set pins $pin {}
    } elseif {[regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {[regexp {^\s*OBS\M} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {[regexp {^\s*USE (\w+)} $line -> use] && $pin ne ""} {
      dict set uses $pin $use
    } elseif {[regexp {^\s*LAYER (\S+)} $line -> layer]} {
      dict set layers $layer 1
      if {$in_obs} {
        dict set obstructed $layer 1
      } elseif {$pin ne "" && $layer ni [dict get $pins $pin]} {
        dict lappend pins $pin $layer
      }
    }
  }
  if {[dict size $pins] == 0} {
    error "no macro $top or no pins"
  }
  set above [lsearch -all -inline -regexp [dict keys $layers] {^(M[89]|V[789]|Pad)$}]
  if {[llength $above] > 0} {
    error "shapes on [join $above {, }]"
  }
  set unobstructed {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $obstructed $layer]} {
      lappend unobstructed $layer
    }
  }
  if {[llength $unobstructed] > 0} {
    error "no obstruction on [join $unobstructed {, }]"
  }
  foreach {supply use} {VDD POWER VSS GROUND} {
    if {![dict exists $pins $supply] || ![dict exists $uses $supply] || [dict get $uses $supply] ne $use ||
        "M7" ni [dict get $pins $supply]} {
      error "$supply is not a $use pin with shapes on M7"
    }
  }

  set absent {}
  set moved {}
  dict for {name layer} $pin_order {
    if {![dict exists $pins $name]} {
      lappend absent $name
    } elseif {[dict get $pins $name] ne $layer} {
      lappend moved "$name on [join [dict get $pins $name] {, }], not $layer"
    }
  }
  set extra {}
  foreach name [dict keys $pins] {
    if {$name ni {VDD VSS} && ![dict exists $pin_order $name]} {
      lappend extra $name
    }
  }
  if {[llength $absent] > 0} {
    error "[llength $absent] ports of the pin order have no pin in the LEF, first [lindex $absent 0]"
  }
  if {[llength $moved] > 0} {
    error "[llength $moved] pins differ in layer from the pin order, first [lindex $moved 0]"
  }
  if {[llength $extra] > 0} {
    error "[llength $extra] signal pins of the LEF are not in the pin order, first [lindex $extra 0]"
  }
  format "%d pins (%d signal ports in the pin order, each on its layer), obstructions %s" [dict size $pins] \
    [dict size $pin_order] [join [lsort [dict keys $obstructed]] { }]
}

# NETLISTS
# The module's ports are those of the pin order, and the netlist for LVS
# also carries the supplies.
proc module_ports {path} {
  set channel [open $path r]
  set header ""
  while {[gets $channel line] >= 0} {
    append header $line
    if {[string first ";" $line] >= 0} {
      break
    }
  }
  close $channel
  if {![regexp "^module $::top \\((.*)\\);" $header -> list]} {
    error "no module $::top at the top of [file tail $path]"
  }
  return [lmap name [split $list ,] {string trim $name}]
}

item "netlists" {
  set buses {}
  dict for {name layer} $pin_order {
    regsub {\[\d+\]$} $name "" bus
    dict set buses $bus 1
  }
  set logical [lsort [module_ports $view_dir/$top.v]]
  if {$logical ne [lsort [dict keys $buses]]} {
    error "$top.v has [llength $logical] ports and buses, the pin order [dict size $buses]"
  }
  set physical [lsort [module_ports $view_dir/${top}_phys.v]]
  if {$physical ne [lsort [concat $logical VDD VSS]]} {
    error "${top}_phys.v does not add VDD and VSS to the ports of $top.v"
  }
  format "%d ports and buses, VDD and VSS in the netlist for LVS" [llength $logical]
}

# PARASITICS
item "parasitics" {
  set counts {}
  foreach corner {slow fast} {
    set channel [open $view_dir/${top}_$corner.spef r]
    set header [read $channel 4096]
    close $channel
    if {![regexp "\\*DESIGN \"$top\"" $header]} {
      error "${top}_$corner.spef is not a SPEF of $top"
    }
    set nets [exec grep -c {^\*D_NET} $view_dir/${top}_$corner.spef]
    if {$nets == 0} {
      error "${top}_$corner.spef has no net"
    }
    lappend counts "$corner $nets nets"
  }
  join $counts {, }
}

# CONSTRAINTS
# Each mode's clocks and case values, as constraints/ sets them.
item "constraints" {
  foreach {mode core_period case} {func 1000 0 shift 10000 1} {
    set text [join [lines_of $view_dir/${top}_$mode.sdc] \n]
    foreach {clock period} [list core_clk $core_period ring_clk 10000] {
      if {![regexp -line "^create_clock -name $clock -period (\\S+) " $text -> value] || $value != $period} {
        error "${top}_$mode.sdc: $clock is not at $period ps"
      }
    }
    foreach port {scan_en test_mode} {
      if {![regexp -line "^set_case_analysis $case \\\[get_ports \\{$port\\}\\\]" $text]} {
        error "${top}_$mode.sdc: $port is not held at $case"
      }
    }
    if {![regexp -line {^set_input_delay } $text] || ![regexp -line {^set_output_delay } $text]} {
      error "${top}_$mode.sdc has no port delays"
    }
  }
  format "func with core_clk at 1000 ps and test pins at 0, shift at 10000 ps and 1"
}

# LIBERTY
# One library per corner, named for it, at the kit's supply of that corner,
# with a pin for every port.
item "liberty" {
  set results {}
  foreach {corner volts} {slow 0.63 fast 0.77} {
    set text [join [lines_of $view_dir/${top}_$corner.lib] \n]
    if {![regexp "^library \\(${top}_$corner\\)" $text]} {
      error "${top}_$corner.lib is not library ${top}_$corner"
    }
    if {![regexp -line {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage] || $voltage != $volts} {
      error "${top}_$corner.lib is not at $volts V"
    }
    set names {}
    foreach {match name} [regexp -all -inline -line {^\s*pin\("?([^")]+)"?\)} $text] {
      dict set names $name 1
    }
    set missing {}
    foreach name [dict keys $pin_order] {
      if {![dict exists $names $name]} {
        lappend missing $name
      }
    }
    if {[llength $missing] > 0} {
      error "${top}_$corner.lib has no pin [lindex $missing 0] and [expr {[llength $missing] - 1}] more"
    }
    lappend results "$corner [dict size $names] pins at $voltage V"
  }
  join $results {, }
}

# SCAN CHAINS
# The chain file lists every scan flop of the netlist view once, 16 core
# chains and the ring chain, each as long as its header says.
item "scan chains" {
  set in_netlist {}
  foreach line [lines_of $view_dir/$top.v] {
    if {[regexp {^\s*SDFH\w+\s+\\?(\S+)} $line -> name]} {
      dict set in_netlist $name 0
    }
  }
  if {[dict size $in_netlist] == 0} {
    error "$top.v has no scan flop"
  }
  set chains 0
  set lengths {}
  set length -1
  foreach line [lines_of $view_dir/$top.chains.txt] {
    if {[regexp {^chain (\d+) clock (\S+) length (\d+) inversions (\d+) parity ([01])$} $line -> index clock length]} {
      lappend lengths $length
      set count($index) 0
      set current $index
      incr chains
    } elseif {$line ne ""} {
      if {![info exists current]} {
        error "flop before the first chain header: $line"
      }
      if {![dict exists $in_netlist $line]} {
        error "$line is not a scan flop of $top.v"
      }
      if {[dict get $in_netlist $line] > 0} {
        error "$line is on two chains"
      }
      dict set in_netlist $line 1
      incr count($current)
    }
  }
  if {$chains != 17} {
    error "$chains chains, expected 17"
  }
  for {set index 0} {$index < $chains} {incr index} {
    if {$count($index) != [lindex $lengths $index]} {
      error "chain $index lists $count($index) flops, its header says [lindex $lengths $index]"
    }
  }
  set missing [llength [lsearch -all [dict values $in_netlist] 0]]
  if {$missing > 0} {
    error "$missing scan flops of $top.v are on no chain"
  }
  format "17 chains over %d scan flops" [dict size $in_netlist]
}

# CORNERS
# Each model must have seen its own corner, so every clocked output is
# faster in the fast model.
item "clock to output" {
  set slow [clock_to_output $view_dir/${top}_slow.lib]
  set fast [clock_to_output $view_dir/${top}_fast.lib]
  if {[dict size $slow] == 0} {
    error "the slow model has no clock-to-output arc"
  }
  if {[lsort [dict keys $slow]] ne [lsort [dict keys $fast]]} {
    error "the models clock different outputs ([dict size $slow] slow, [dict size $fast] fast)"
  }
  set slower {}
  dict for {pin delay} $slow {
    if {[dict get $fast $pin] >= $delay} {
      lappend slower [format "%s %.1f ps fast, %.1f ps slow" $pin [dict get $fast $pin] $delay]
    }
  }
  if {[llength $slower] > 0} {
    error "[llength $slower] outputs not faster at the fast corner, first [lindex $slower 0]"
  }
  set worst [lindex [lsort -real -decreasing -stride 2 -index 1 $slow] 0]
  format "%d outputs faster at the fast corner, worst %s %.1f ps slow, %.1f ps fast" [dict size $slow] \
    $worst [dict get $slow $worst] [dict get $fast $worst]
}

if {$failures > 0} {
  puts "views: $failures checks failed"
  exit 1
}
puts "views: all checks passed"
