source [file join [file dirname [info script]] .. flow common.tcl]

set start [clock seconds]
proc elapsed {} {
  return [format "%.1f min" [expr {([clock seconds] - $::start) / 60.0}]]
}

# FUNCTIONAL ECO
# ECO_STAGE names the stage, ECO_START the database that it changes and
# ECO_CELLS the script that adds its cells. The cells go in in a session of
# their own. The route is incremental and starts again when it stops on a
# pin without an access point. The flavour swaps that the new cells' paths
# need are found in a third session, and the fourth applies them, fills the
# rows and writes the database.
foreach name {ECO_STAGE ECO_START ECO_CELLS} {
  if {![info exists ::env($name)]} {
    error "eco: $name is not set"
  }
}
set stage $::env(ECO_STAGE)
set start_stage $::env(ECO_START)
set openroad [info nameofexecutable]
set eco_dir [file dirname [file normalize [info script]]]
file delete -force $design_dir/$stage.odb $design_dir/$stage.def $design_dir/${stage}_route.odb \
  $design_dir/$stage.swaps $design_dir/$stage.same $report_dir/$stage.drc.rpt

proc session {script} {
  exec $::openroad -no_init -no_splash -exit $::eco_dir/$script >@ stdout 2>@ stderr
}

session $::env(ECO_CELLS)
puts "$stage: cells placed after [elapsed]"
set route_attempts 3
for {set attempt 1} {1} {incr attempt} {
  if {![catch {session route.tcl} message options]} {
    break
  }
  set code [dict get $options -errorcode]
  if {[lindex $code 0] ne "CHILDSTATUS" || [lindex $code 2] != 3 || $attempt == $route_attempts} {
    error "$stage route failed on attempt $attempt: $message"
  }
  puts "$stage route: attempt $attempt stopped on pins without access points after [elapsed]"
}
puts "$stage route: routed on attempt $attempt after [elapsed]"

# The router writes back some nets that it did not move, the top clock
# nets among them, with the same shapes but without their TAPER marks and
# in another order. eco/same_wires.py lists them, and finish.tcl gives them
# their wires from the start database again.
exec python3 $eco_dir/same_wires.py $design_dir/$start_stage.def $design_dir/${stage}_route.def \
  $design_dir/$stage.same >@ stdout 2>@ stderr
session swaps.tcl
puts "$stage: swaps found after [elapsed]"
session finish.tcl
puts "$stage: finished after [elapsed]"
