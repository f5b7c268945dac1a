source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_vias_pairs.tcl]

# The route of flow/eco_vias.tcl. A pin whose old wire ends where the
# router finds no access point stops the route ([ERROR DRT-1231]), on nets
# that the moves did not touch. Such a net loses its wires too, and the
# session ends with exit code 3 for flow/eco_vias.tcl to start it again.
set ::clock_tree_built 1
load_stage 8_vias_moved
set block [ord::get_db_block]
if {[info exists ::env(ROUTE_THREADS)]} {
  set_thread_count $::env(ROUTE_THREADS)
}
set drc_report $report_dir/8_vias.drc.rpt
file delete -force $drc_report
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
  if {[llength $pins] == 0} {
    error "eco vias: $message"
  }
  set nets {}
  foreach {match pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 $slash-1]]
    if {$inst eq "NULL"} {
      error "eco vias: no instance for $pin"
    }
    set iterm [$inst findITerm [string range $pin $slash+1 end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco vias: no net on $pin"
    }
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco vias: $name loses its wires"
  }
  write_db $design_dir/8_vias_moved.odb
  exit 3
}
set markers 0
if {[file exists $drc_report]} {
  set channel [open $drc_report r]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "eco vias: router DRC markers: $markers"
if {$markers > 0} {
  error "eco vias: $markers router DRC markers remain"
}
set left [v1_pairs]
if {[llength $left] > 0} {
  error "eco vias: [llength $left] pairs remain after the route"
}
write_db $design_dir/8_vias.odb
