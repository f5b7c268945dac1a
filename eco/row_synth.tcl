# Maps eco/row_shift_logic.sv with the flow's libraries, flavour and ABC
# script. ROW_PARAMETERS holds the -G overrides (polarities of the nets that
# eco/row_nets.py found) and ROW_NETLIST the output file.
set root [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $root/build/platform

set logic_libs {}
foreach family {AO INVBUF OA SIMPLE} {
  lappend logic_libs {*}[glob $platform_dir/lib/asap7sc7p5t_${family}_LVT_SS_nldm_*.lib]
}
foreach lib $logic_libs {
  yosys read_liberty -lib $lib
}

yosys read_slang --top row_shift_logic {*}$::env(ROW_PARAMETERS) $root/eco/row_shift_logic.sv
yosys hierarchy -check -top row_shift_logic
yosys synth -top row_shift_logic -flatten -noabc -nofsm

set abc_args {}
foreach lib $logic_libs {
  lappend abc_args -liberty $lib
}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7*} {
  lappend abc_args -dont_use $cell
}
yosys abc -D 1000 {*}$abc_args
yosys opt_clean -purge
yosys setundef -zero
yosys hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
yosys opt_clean -purge
yosys check -assert -mapped
yosys stat
yosys write_verilog -noattr -noexpr -nohex -nodec $::env(ROW_NETLIST)
