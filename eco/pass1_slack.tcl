# Setup slack at SS on the paths of pass 1's rounding, where a left shift
# for a free sh below 0 would add a mux level. PASS1_STAGE names the
# database (9_relax unless set).
source [file join [file dirname [info script]] .. flow common.tcl]

set ::clock_tree_built 1
set stage 9_relax
if {[info exists ::env(PASS1_STAGE)]} {
  set stage $::env(PASS1_STAGE)
}
load_stage $stage
foreach corner {slow fast} {
  read_spef -corner $corner $design_dir/$stage.spef
}

# ENDPOINTS
# The rounded steps d and e are caught in d_word, e_hold and delta.
set groups {d_word e_hold delta}
foreach group $groups {
  set pins [get_pins -quiet u_core.u_proj.${group}*_reg/D]
  if {[llength $pins] == 0} {
    error "pass1 slack: no D pins of u_core.u_proj.${group}"
  }
  set worst INF
  foreach path [find_timing_paths -path_delay max -scenes slow -to $pins -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  puts [format "pass1 slack: %s, %d D pins, worst setup %.1f ps at SS" $group [llength $pins] $worst]
}
report_checks -path_delay max -scenes slow -to [get_pins u_core.u_proj.d_word*_reg/D] -digits 1 \
  -fields {slew capacitance input_pin fanout}
report_worst_slack -max -digits 1
