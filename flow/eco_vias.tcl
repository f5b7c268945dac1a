source [file join [file dirname [info script]] common.tcl]

# V1 CORNER SPACING
# The kit's rule V1.S.2 asks for 23 nm corner to corner between two V1 cuts
# with an M2 end-cap. The router does not know it. Several cells carry V1
# cuts of their own (the ICGx8DC clock gates on their CLK and GCLK pins),
# and release 2.0's ECO route set a pin-access VIA12 of clock_branch_87_net
# 20.6 nm corner to corner from a cut inside one such gate (sign-off's drc,
# runs/release-2.0.rst). This stage finds every pair of V1 cuts, one of
# them the router's, whose corners are closer than 23 nm, moves the cell
# of each such pair by the fewest sites that are free or, with none free
# within three sites, mirrors it in its place, and routes the cell's nets
# again. A pair of two routed cuts is not handled and stops the
# stage. The stage fails if a pair remains after the route.
#
# The 87 top nets of the tree lose their wires as well and are laid again
# under their spacing rule: an incremental route reads their 160 nm wires at
# the LEF's width (release 1.0, runs/release-1.0.rst).
#
# The moves run in one session (flow/eco_vias_move.tcl) and the route in
# another (flow/eco_vias_route.tcl), which runs again, up to three times,
# after a net without pin access has lost its wires.
set openroad [info nameofexecutable]
file delete -force $design_dir/8_vias.odb $design_dir/8_vias_moved.odb
if {[catch {exec $openroad -no_init -no_splash -exit $flow_root/flow/eco_vias_move.tcl >@ stdout 2>@ stderr} \
    message options]} {
  set code [dict get $options -errorcode]
  if {[lindex $code 0] ne "CHILDSTATUS" || [lindex $code 2] != 4} {
    error "eco vias: moves failed: $message"
  }
  file copy -force $design_dir/8_eco_route.odb $design_dir/8_vias.odb
  exit 0
}
for {set attempt 1} {1} {incr attempt} {
  if {![catch {exec $openroad -no_init -no_splash -exit $flow_root/flow/eco_vias_route.tcl >@ stdout 2>@ stderr} \
      message options]} {
    break
  }
  set code [dict get $options -errorcode]
  if {[lindex $code 0] ne "CHILDSTATUS" || [lindex $code 2] != 3 || $attempt == 3} {
    error "eco vias: route failed on attempt $attempt: $message"
  }
  puts "eco vias: route attempt $attempt stopped on pins without access points"
}
puts "eco vias: routed on attempt $attempt"
