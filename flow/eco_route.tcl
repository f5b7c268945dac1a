source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 8_eco
set block [ord::get_db_block]
if {[info exists ::env(ROUTE_THREADS)]} {
  set_thread_count $::env(ROUTE_THREADS)
}

# DETAILED ROUTE
# Every signal net loses its wires and is routed again from its global
# route: the nets that the ECO changed from their new global routes, the
# others from the route stage's. In release 1.0 the router laid only the
# nets that had lost their wires, and it read the 160 nm wires of the top
# clock nets, which kept theirs, at the LEF's width: it put net22646 on an
# M6 track inside the clock trunk and three nets too close to top nets,
# and counted 0 markers (runs/release-1.0.rst). A full route lays the top
# nets under their non-default rule again, as the route stage does.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    error "eco route: [$net getName] has no global route"
  }
}
puts "eco route: $destroyed nets lose their wires"
set drc_report $report_dir/8_eco.drc.rpt
file delete -force $drc_report
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
set log [utl::teeStringEnd]

# A pin whose old wire ends where the router finds no access point stops
# the route ([ERROR DRT-1231]). Its net loses its wires too and keeps its
# global route, and finish.tcl starts this script again. odb keeps the
# escaped names that the message prints, so they are looked up unchanged.
if {$failed} {
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
  if {[llength $pins] == 0} {
    error "eco route: $message"
  }
  set nets {}
  foreach {match pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 $slash-1]]
    if {$inst eq "NULL"} {
      error "eco route: no instance for $pin"
    }
    set iterm [$inst findITerm [string range $pin $slash+1 end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco route: no net on $pin"
    }
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco route: $name loses its wires"
  }
  write_db $design_dir/8_eco.odb
  puts "eco route: [dict size $nets] nets to route again"
  exit 3
}

set markers 0
if {[file exists $drc_report]} {
  set channel [open $drc_report r]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "eco route: router DRC markers: $markers"
write_db $design_dir/8_eco_route.odb
if {$markers > 0} {
  error "eco route: $markers router DRC markers remain"
}
