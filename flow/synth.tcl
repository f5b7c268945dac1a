package require json

set root [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $root/build/platform
set out $root/build/det_slice
set top det_slice
file mkdir $out

# SOURCES
# The RTL list is design.json's, so that synthesis and sign-off read the same
# files. Until that file exists, the package goes first and the rest follow.
set slang_args {}
if {[file exists $root/design.json]} {
  set channel [open $root/design.json r]
  set design [json::json2dict [read $channel]]
  close $channel
  set sources {}
  foreach file [dict get $design files] {
    lappend sources $root/$file
  }
  foreach folder [dict get $design inc] {
    lappend slang_args -I $root/$folder
  }
} else {
  set sources [list $root/rtl/det_pkg.sv]
  foreach file [lsort [glob $root/rtl/*.sv]] {
    if {$file ni $sources} {
      lappend sources $file
    }
  }
}

# LIBRARIES
# LVT is the base flavour. SYNTH_VTS can add RVT and SLVT to the mapping, at
# the risk of the 28% SLVT bound, which is judged after placement.
set vts LVT
if {[info exists ::env(SYNTH_VTS)]} {
  set vts $::env(SYNTH_VTS)
}
set logic_libs {}
foreach vt $vts {
  foreach family {AO INVBUF OA SIMPLE} {
    lappend logic_libs {*}[glob $platform_dir/lib/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib]
  }
}
set seq_lib $platform_dir/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs {}
foreach master {fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46} {
  lappend macro_libs $platform_dir/lib/$master.lib
}

# Every flop is DFFHQNx1, whose scan twin SDFHx1 the layout swaps in. The
# others either have no scan twin or are the kit's congestion list.
set flop_dont_use {DFFHQNx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L DFFHQx4_ASAP7_75t_L DFFLQNx1_ASAP7_75t_L
  DFFLQNx2_ASAP7_75t_L DFFLQNx3_ASAP7_75t_L DFFLQx4_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L
  SDF* ICG* DHL* DLL*}
set logic_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# READ
foreach lib [concat $macro_libs [list $seq_lib] $logic_libs] {
  yosys read_liberty -lib $lib
}
yosys read_slang --top $top {*}$slang_args {*}$sources
yosys hierarchy -check -top $top

# Assertions are for simulation only.
yosys chformal -remove

# REGISTERS
# Every register of the RTL keeps its own flop, its name and its encoding, so
# that sign-off's rtl check finds a partner for each. On the first pass 76
# register bits of the RTL had no partner in the netlist and 3,519 registers
# were not proved, because synthesis merged equal registers (such as
# u_core.iss_step), recoded three state machines (u_core.u_recip.source,
# u_core.u_recip.addend_mode, u_core.u_diag.state) and widened the words of
# register arrays (u_core.u_diag.length[8] of 5 bits became two words of 20).
# The arrays are therefore mapped to flops word by word before any other
# step, and every flop is kept from merging.
yosys proc
yosys flatten
yosys memory_collect
yosys memory_map
yosys setattr -set keep 1 t:\$dff t:\$adff t:\$dffe t:\$adffe t:\$sdff t:\$sdffe t:\$sdffce t:\$dffsr t:\$aldff

# GENERIC SYNTHESIS
# The kit's full and half adder cells are not mapped in, and ABC maps the
# arithmetic with the rest of the logic for delay, which is faster at 1 GHz.
yosys synth -top $top -flatten -noabc -nofsm

# FLOPS
# Flops are named after the register bit that they hold, before mapping, so
# that sign-off compares registers by name. No wire may be purged before this.
yosys splitnets
yosys rename -wire -suffix _reg t:*DFF*
set dont_use_args {}
foreach cell $flop_dont_use {
  lappend dont_use_args -dont_use $cell
}
yosys dfflibmap -liberty $seq_lib {*}$dont_use_args
yosys opt_clean

# LOGIC
set abc_args {}
foreach lib $logic_libs {
  lappend abc_args -liberty $lib
}
foreach cell $logic_dont_use {
  lappend abc_args -dont_use $cell
}
yosys abc -D 1000 {*}$abc_args
yosys opt_clean -purge

# NETLIST
yosys setundef -zero
yosys hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
yosys insbuf -buf BUFx2_ASAP7_75t_L A Y
yosys opt_clean -purge
yosys check -assert -mapped
yosys write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# CELL COUNTS
set stat_args {}
foreach lib [concat $macro_libs [list $seq_lib] $logic_libs] {
  lappend stat_args -liberty $lib
}
yosys tee -q -o $out/1_synth.json stat -json -top $top {*}$stat_args

set channel [open $out/1_synth.json r]
set stat [dict get [json::json2dict [read $channel]] design]
close $channel
set counts [dict create cells 0 flops 0 clock_gates 0 macros 0 LVT 0 RVT 0 SLVT 0]
dict for {cell count} [dict get $stat num_cells_by_type] {
  dict incr counts cells $count
  if {[regexp {^(DFF|SDF)} $cell]} { dict incr counts flops $count }
  if {[regexp {^ICG} $cell]} { dict incr counts clock_gates $count }
  if {[regexp {^fake} $cell]} { dict incr counts macros $count }
  switch -regexp -- $cell {
    {_ASAP7_75t_L$} { dict incr counts LVT $count }
    {_ASAP7_75t_R$} { dict incr counts RVT $count }
    {_ASAP7_75t_SL$} { dict incr counts SLVT $count }
  }
}
set channel [open $out/1_synth.stat w]
dict for {name count} $counts {
  puts $channel [format "%-12s %8d" $name $count]
}
puts $channel [format "%-12s %8.1f" area_um2 [dict get $stat area]]
close $channel
