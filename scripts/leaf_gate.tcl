set root [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $root/build/platform
set design_dir $root/build/det_slice

# SETTINGS
# LEAF_GATE_CORNER is the kit corner (TT, SS or FF), LEAF_GATE_SPEF the
# extraction that gives each macro clock net its wire, LEAF_GATE_SLEW the
# clock slew at the leaf drivers' inputs in ps and LEAF_GATE_OUT the folder
# for the netlist and the table.
set corner TT
if {[info exists ::env(LEAF_GATE_CORNER)]} {
  set corner $::env(LEAF_GATE_CORNER)
}
set spef $design_dir/11_rowshift.spef
if {[info exists ::env(LEAF_GATE_SPEF)]} {
  set spef $::env(LEAF_GATE_SPEF)
}
set slew 25.0
if {[info exists ::env(LEAF_GATE_SLEW)]} {
  set slew $::env(LEAF_GATE_SLEW)
}
set out_dir $design_dir/measure
if {[info exists ::env(LEAF_GATE_OUT)]} {
  set out_dir $::env(LEAF_GATE_OUT)
}
file mkdir $out_dir
set macro_masters {fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46}
set buffer_cell BUFx16f_ASAP7_75t_SL
set gate_cell ICGx8DC_ASAP7_75t_SL

proc fail {message} {
  puts "leaf gate: FAIL $message"
  exit 1
}

# LIBRARIES
read_lef $platform_dir/asap7_tech_m7.lef
foreach vt {L R SL} {
  read_lef $platform_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
suppress_message STA 1212
suppress_message STA 1140
suppress_message STA 1111
set libraries [lsort [glob -nocomplain $platform_dir/lib/asap7sc7p5t_*_*VT_${corner}_nldm_*.lib]]
if {[llength $libraries] != 15} {
  fail "expected 15 Liberty files of corner $corner, found [llength $libraries]"
}
foreach path [concat $libraries [lmap master $macro_masters {set path $platform_dir/lib/$master.lib}]] {
  if {[catch {read_liberty $path} message]} {
    fail "cannot read $path: $message"
  }
}

# MACRO CLOCK LOADS
# Every clock pin of the four views, which must agree, plus the wire of
# each clock_macro net from the extraction. The SPEF carries no pin
# capacitance, so its total is the wire's.
set pin_caps {}
foreach master $macro_masters {
  foreach lib_pin [get_lib_pins $master/*] {
    if {[get_property $lib_pin is_clock]} {
      lappend pin_caps [get_property $lib_pin capacitance]
    }
  }
}
set pin_caps [lsort -unique $pin_caps]
if {[llength $pin_caps] != 1} {
  fail "macro clock pins differ in capacitance: $pin_caps"
}
set pin_cap [lindex $pin_caps 0]

if {[catch {exec grep -E {^\*[0-9]+ clock_macro_[0-9]+_net$} $spef} lines]} {
  fail "no clock_macro nets in $spef"
}
set wires {}
foreach line [split $lines \n] {
  lassign $line index name
  regexp {clock_macro_([0-9]+)_net} $name -> number
  set total [lindex [exec grep -m1 -F "*D_NET $index " $spef] 2]
  dict set wires $number [expr {$total * 1000.0}]
}
if {[dict size $wires] != 19} {
  fail "found [dict size $wires] clock_macro nets in $spef, expected 19"
}

# NETLIST
# One buffer, one gate held open and one gate held shut for each macro
# clock pin, each with that pin's load, on one clock port.
set netlist $out_dir/leaf_gate_$corner.v
set ports {clk open shut}
set body {}
foreach number [lsort -integer [dict keys $wires]] {
  foreach kind {buffer open shut} {
    lappend ports ${kind}_$number
  }
  lappend body "  $buffer_cell buffer_$number (.A(clk), .Y(buffer_$number));"
  lappend body "  $gate_cell gate_open_$number (.CLK(clk), .ENA(open), .SE(shut), .GCLK(open_$number));"
  lappend body "  $gate_cell gate_shut_$number (.CLK(clk), .ENA(shut), .SE(shut), .GCLK(shut_$number));"
}
set channel [open $netlist w]
puts $channel "module leaf_gate ([join $ports {, }]);"
puts $channel "  input clk, open, shut;"
puts $channel "  output [join [lrange $ports 3 end] {, }];"
puts $channel [join $body \n]
puts $channel "endmodule"
close $channel
read_verilog $netlist
link_design leaf_gate

# CONDITIONS
create_clock -name core_clk -period 1000 [get_ports clk]
set_propagated_clock [get_clocks core_clk]
set_input_transition $slew [get_ports clk]
dict for {number wire} $wires {
  set_load [expr {$pin_cap + $wire}] [get_ports "buffer_$number open_$number shut_$number"]
}

# The enables are set for power only. Held by case analysis, they take the
# clock arc through the gate away, although its condition holds.
set_power_activity -input_ports open -activity 0 -duty 1
set_power_activity -input_ports shut -activity 0 -duty 0

# Pin properties crash the timer before its graph exists, so timing runs
# once first.
sta::worst_slack_cmd max

# TABLE
# Delays are the rising clock edge's, without derates. Power is in uW at
# 1 GHz.
set table [open $out_dir/leaf_gate_$corner.tsv w]
puts $table [join {number load_ff buffer_input_ff gate_input_ff buffer_ps gate_ps buffer_uw buffer_internal_uw
  buffer_leakage_uw open_uw open_internal_uw shut_uw shut_internal_uw gate_leakage_uw} \t]
puts [format "leaf gate: %s, clock slew %.0f ps, macro clock pin %.1f fF" $corner $slew $pin_cap]
puts "  pin  load fF  BUFx16f ps  ICGx8DC ps  BUFx16f uW  open uW  shut uW"
set buffer_input [get_property [get_lib_pins */$buffer_cell/A] capacitance]
set gate_input [get_property [get_lib_pins */$gate_cell/CLK] capacitance]
set scene [sta::cmd_scene]
proc power_of {name} {
  lassign [sta::instance_power [get_cells $name] $::scene] internal switching leakage total
  return [list [expr {$total * 1e6}] [expr {$internal * 1e6}] [expr {$leakage * 1e6}]]
}
foreach number [lsort -integer [dict keys $wires]] {
  set load [expr {$pin_cap + [dict get $wires $number]}]
  set buffer_delay [get_property [get_pins buffer_$number/Y] arrival_max_rise]
  set gate_delay [get_property [get_pins gate_open_$number/GCLK] arrival_max_rise]
  if {![string is double -strict $buffer_delay] || ![string is double -strict $gate_delay]
      || abs($buffer_delay) > 1e6 || abs($gate_delay) > 1e6} {
    fail "no arrival through the cells of pin $number"
  }
  lassign [power_of buffer_$number] buffer buffer_internal buffer_leakage
  lassign [power_of gate_open_$number] open open_internal gate_leakage
  lassign [power_of gate_shut_$number] shut shut_internal
  puts $table [join [list $number $load $buffer_input $gate_input $buffer_delay $gate_delay $buffer $buffer_internal \
    $buffer_leakage $open $open_internal $shut $shut_internal $gate_leakage] \t]
  puts [format "  %3d  %7.2f  %10.1f  %10.1f  %10.1f  %7.1f  %7.1f" $number $load $buffer_delay $gate_delay \
    $buffer $open $shut]
}
close $table
puts "leaf gate: $corner done"
