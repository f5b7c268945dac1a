set stage 9_relax
set start_stage 8_final
source [file join [file dirname [info script]] cells.tcl]

# START POINTS
# The accumulator's next state reaches each flop's D pin as synthesis left
# it. In DET_LEAD it is the one-hot lead 2^(len-1), so its bit i + 3 is the
# added term 2^(len-4) of bit i. The state register keeps the RTL's binary
# codes, because synthesis runs without FSM recoding, and DET_LEAD is
# 4'b0110. Its flops have QN alone. odb keeps the escaped names of
# synthesis, with a backslash before each bracket.
set recip u_core.u_recip
set acc_bits 34
set added_bits 31
for {set bit 0} {$bit < $acc_bits} {incr bit} {
  set flop($bit) [instance "$recip.acc\\\[$bit\\\]_reg"]
  set next($bit) [pin_net $flop($bit) D]
}
for {set bit 0} {$bit < 4} {incr bit} {
  set state_flop($bit) [instance "$recip.state\\\[$bit\\\]_reg"]
  set state_low($bit) [pin_net $state_flop($bit) QN]
}

puts "relax: setup slack at the accumulator's D pins before the change (ps)"
for {set bit 0} {$bit < $acc_bits} {incr bit} {
  puts [format "  acc\[%d\] %.1f" $bit [d_slack $flop($bit)]]
}

# FILL WINDOW
set window_cells {}
for {set bit 0} {$bit < $added_bits} {incr bit} {
  lappend window_cells $flop($bit)
}
set removed_fill [clear_fill $window_cells 3]

global_route -start_incremental

# DET_LEAD DECODE
# Each new cell starts on the flop that it feeds.
# state[2] and state[1] high is the NOR of their QN, and state[3] and
# state[0] low are their QN high.
set both_high [add_net relax_state_21]
set lead_state [add_net relax_det_lead]
set decode_nor [add_cell relax_decode_nor NOR2x1_ASAP7_75t_SL [$flop(15) getLocation]]
connect $decode_nor A $state_low(2)
connect $decode_nor B $state_low(1)
connect $decode_nor Y $both_high
set decode_and [add_cell relax_decode_and AND3x4_ASAP7_75t_SL [$flop(15) getLocation]]
connect $decode_and A $state_low(3)
connect $decode_and B $state_low(0)
connect $decode_and C $both_high
connect $decode_and Y $lead_state

# ACCUMULATOR BITS
# acc_next'[i] = acc_next[i] | (acc_next[i+3] & DET_LEAD). The gate's B
# input, its fastest, takes bit i, and SLVT keeps the added delay on the
# adder's path small.
for {set bit 0} {$bit < $added_bits} {incr bit} {
  set gate [add_cell "relax_acc_$bit" AO21x1_ASAP7_75t_SL [$flop($bit) getLocation]]
  set relaxed [add_net "relax_acc_next_$bit"]
  [$flop($bit) findITerm D] disconnect
  connect $gate A1 $next([expr {$bit + 3}])
  connect $gate A2 $lead_state
  connect $gate B $next($bit)
  connect $gate Y $relaxed
  connect $flop($bit) D $relaxed
}
puts "relax: [llength $new_cells] cells and [llength $new_nets] nets added"

legalize_and_release

# ESTIMATE
# The old nets keep the final stage's extraction and the new ones have no
# wire yet, so these figures are optimistic by the new wires' load.
puts "relax: setup slack at the accumulator's D pins after the change, new nets unwired (ps)"
for {set bit 0} {$bit < $acc_bits} {incr bit} {
  puts [format "  acc\[%d\] %.1f" $bit [d_slack $flop($bit)]]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_cells $removed_fill
