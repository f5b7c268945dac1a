source [file join [file dirname [info script]] common.tcl]

set start [clock seconds]
proc elapsed {} {
  return [format "%.1f min" [expr {([clock seconds] - $::start) / 60.0}]]
}

# HOLD AND SLEW ECO
# New cells go in on the routed database in a session of their own
# (flow/eco_cells.tcl), and flow/eco_route.tcl routes every net again from
# its global route. A route that stops on a pin with no access point has
# that net's wires removed as well and runs again.
set openroad [info nameofexecutable]
file delete -force $report_dir/8_eco.drc.rpt $design_dir/8_eco.cells $design_dir/8_eco_route.odb \
  $design_dir/8_eco.attempts
set attempt 0
if {[catch {exec $openroad -no_init -no_splash -exit $flow_root/flow/eco_cells.tcl >@ stdout 2>@ stderr} \
    message options]} {
  set code [dict get $options -errorcode]
  if {[lindex $code 0] ne "CHILDSTATUS" || [lindex $code 2] != 4} {
    error "eco cells failed: $message"
  }
  # Nothing to add: the routed database goes on as it is.
  file copy -force $design_dir/7_route.odb $design_dir/8_eco_route.odb
  close [open $design_dir/8_eco.cells w]
  puts "eco: no new cells after [elapsed]"
} else {
  puts "eco: cells placed after [elapsed]"
  set route_attempts 3
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {exec $openroad -no_init -no_splash -exit $flow_root/flow/eco_route.tcl >@ stdout 2>@ stderr} \
        message options]} {
      break
    }
    set code [dict get $options -errorcode]
    if {[lindex $code 0] ne "CHILDSTATUS" || [lindex $code 2] != 3 || $attempt == $route_attempts} {
      error "eco route failed on attempt $attempt: $message"
    }
    puts "eco route: attempt $attempt stopped on pins without access points after [elapsed]"
  }
  puts "eco route: routed on attempt $attempt after [elapsed]"
}

# finish.tcl reports the number of route attempts.
set channel [open $design_dir/8_eco.attempts w]
puts $channel $attempt
close $channel
