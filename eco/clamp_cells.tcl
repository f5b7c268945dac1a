set stage 10_clamp
set start_stage 9_relax
source [file join [file dirname [info script]] cells.tcl]

# START POINTS
# s_hold takes s every run cycle. Where the free sh is below 0, release 1.3
# holds s = n - 1. The scaled clamp keeps s = len(m) - 11 there, so the
# new s replaces the old one exactly in the branch. Synthesis folded the
# branch's select into the logic of s, and eco/branch_net.py finds its net
# by simulating that logic. len_max has QN alone.
set recip u_core.u_recip
set s_bits 6
for {set bit 0} {$bit < $s_bits} {incr bit} {
  set len_flop($bit) [instance "$recip.len_max\\\[$bit\\\]_reg"]
  set len_low($bit) [pin_net $len_flop($bit) QN]
}
for {set bit 0} {$bit < 8} {incr bit} {
  set hold_flop($bit) [instance "$recip.s_hold\\\[$bit\\\]_reg"]
  set old_s($bit) [pin_net $hold_flop($bit) D]
}
set outside_name [exec python3 [file join [file dirname [info script]] branch_net.py] \
  $design_dir/1_synth.v $platform_dir/lib 2>@ stderr]
set outside [$block findNet $outside_name]
if {$outside eq "NULL"} {
  error "$stage: no net $outside_name"
}

puts "$stage: setup slack at s_hold's D pins before the change (ps)"
for {set bit 0} {$bit < 8} {incr bit} {
  puts [format "  s_hold\[%d\] %.1f" $bit [d_slack $hold_flop($bit)]]
}

# FILL WINDOW
set window_cells {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend window_cells $hold_flop($bit)
}
for {set bit 0} {$bit < $s_bits} {incr bit} {
  lappend window_cells $len_flop($bit)
}
set removed_fill [clear_fill $window_cells 3]

global_route -start_incremental

# len(m) - 11
# Adding 53 to the 6-bit len_max gives len(m) - 11 in c and a carry out that
# is set for len(m) of 11 and more. The inputs are the flops' QN, so c[0]
# is QN[0] itself and the carries run inverted (low_k is the inverse of the
# carry into bit k). In the branch len(m) is at least 12, and the carry
# only matters for states that the unit never reaches.
set flavour ASAP7_75t_L
set home [$hold_flop(0) getLocation]

# A net and a cell of one name cannot stand side by side in the netlist
# that sign-off writes, so the nets end in _out.
proc gate {name master pins} {
  set inst [add_cell clamp_$name ${master}_$::flavour $::home]
  set out [add_net clamp_${name}_out]
  dict for {pin net} $pins {
    connect $inst $pin $net
  }
  connect $inst Y $out
  return $out
}

set c(0) $len_low(0)
set c(1) [gate c1 XOR2x1 [list A $len_low(1) B $len_low(0)]]
set carry2 [gate carry2 NOR2x1 [list A $len_low(1) B $len_low(0)]]
set c(2) [gate c2 XOR2x1 [list A $len_low(2) B $carry2]]
set low3 [gate low3 OA21x2 [list A1 $len_low(1) A2 $len_low(0) B $len_low(2)]]
set c(3) [gate c3 XOR2x1 [list A $len_low(3) B $low3]]
set low4 [gate low4 OR2x2 [list A $len_low(3) B $low3]]
set c(4) [gate c4 XNOR2x1 [list A $len_low(4) B $low4]]
set low5 [gate low5 AND2x2 [list A $len_low(4) B $low4]]
set c(5) [gate c5 XNOR2x1 [list A $len_low(5) B $low5]]
set long [gate long NAND2x1 [list A $len_low(5) B $low5]]

# SELECT
# The branch net already feeds the logic of s, so the new loads hang on two
# drivers of their own. SLVT keeps the select and the muxes as fast as the
# old s's last gate.
set flavour ASAP7_75t_SL
set keep_old [gate keep_old BUFx4 [list A $outside]]
set take_new [gate take_new INVx3 [list A $outside]]

# s_hold BITS
# Bits 0 to 5 take c in the branch. s is never negative there, so bits 6
# and 7, which both take s's sign, are cleared.
for {set bit 0} {$bit < $s_bits} {incr bit} {
  set home [$hold_flop($bit) getLocation]
  set mux [add_cell clamp_s_$bit AO32x1_$flavour $home]
  set new_s [add_net clamp_s_${bit}_out]
  [$hold_flop($bit) findITerm D] disconnect
  connect $mux A1 $take_new
  connect $mux A2 $c($bit)
  connect $mux A3 $long
  connect $mux B1 $keep_old
  connect $mux B2 $old_s($bit)
  connect $mux Y $new_s
  connect $hold_flop($bit) D $new_s
}
set home [$hold_flop(6) getLocation]
set sign [gate sign AND2x2 [list A $keep_old B $old_s(6)]]
foreach bit {6 7} {
  [$hold_flop($bit) findITerm D] disconnect
  connect $hold_flop($bit) D $sign
}
puts "$stage: [llength $new_cells] cells and [llength $new_nets] nets added"

legalize_and_release

# ESTIMATE
# The old nets keep the start's extraction and the new ones have no wire
# yet, so these figures are optimistic by the new wires' load.
puts "$stage: setup slack at s_hold's D pins after the change, new nets unwired (ps)"
for {set bit 0} {$bit < 8} {incr bit} {
  puts [format "  s_hold\[%d\] %.1f" $bit [d_slack $hold_flop($bit)]]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_cells $removed_fill
