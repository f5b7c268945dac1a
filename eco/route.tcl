source [file join [file dirname [info script]] .. flow common.tcl]

set ::clock_tree_built 1
set stage $::env(ECO_STAGE)
load_stage ${stage}_cells
set block [ord::get_db_block]
if {[info exists ::env(ROUTE_THREADS)]} {
  set_thread_count $::env(ROUTE_THREADS)
}

# DETAILED ROUTE
# Only the nets without wires are routed; the router keeps the others
# unless it must move one to clear a marker.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {[llength [$net getGuides]] == 0} {
      error "$stage route: [$net getName] has no global route"
    }
  }
}
puts "$stage route: $unrouted nets to route"
set drc_report $report_dir/$stage.drc.rpt
file delete -force $drc_report
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
set log [utl::teeStringEnd]

# A pin whose old wire ends where the router finds no access point stops
# the route ([ERROR DRT-1231]). Its net loses its wires too and keeps its
# global route, and stage.tcl starts this script again.
if {$failed} {
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
  if {[llength $pins] == 0} {
    error "$stage route: $message"
  }
  set nets {}
  foreach {match pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 $slash-1]]
    if {$inst eq "NULL"} {
      error "$stage route: no instance for $pin"
    }
    set iterm [$inst findITerm [string range $pin $slash+1 end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "$stage route: no net on $pin"
    }
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "$stage route: $name loses its wires"
  }
  write_db $design_dir/${stage}_cells.odb
  puts "$stage route: [dict size $nets] nets to route again"
  exit 3
}

set markers 0
if {[file exists $drc_report]} {
  set channel [open $drc_report r]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "$stage route: router DRC markers: $markers"
write_db $design_dir/${stage}_route.odb
write_def $design_dir/${stage}_route.def
if {$markers > 0} {
  error "$stage route: $markers router DRC markers remain"
}
