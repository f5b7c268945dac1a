set root [file normalize [file join [file dirname [info script]] ..]]

# CORNER
# A session loads the Liberty of one corner only, as sign-off does, so that
# no figure mixes the slow and the fast views.
set corner slow
if {[info exists ::env(REPORTS_CORNER)]} {
  set corner $::env(REPORTS_CORNER)
}
set kit_corners {slow SS fast FF}
if {![dict exists $kit_corners $corner]} {
  error "REPORTS_CORNER is $corner, not slow or fast"
}
set kit_corner [dict get $kit_corners $corner]

# PATHS
set platform_dir $root/build/platform
set design_dir $root/build/det_slice
set stage 8_final
if {[info exists ::env(REPORTS_STAGE)]} {
  set stage $::env(REPORTS_STAGE)
}
set report_dir $design_dir/reports
if {$stage ne "8_final"} {
  set report_dir $design_dir/reports-$stage
}
set top det_slice
set macro_masters {fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46}
file mkdir $report_dir

# THREADS
set flow_threads 2
if {[info exists ::env(FLOW_THREADS)]} {
  set flow_threads $::env(FLOW_THREADS)
}
set_thread_count $flow_threads

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc ps {value} {
  return [format %.1f [sta::time_sta_ui $value]]
}

# DESIGN
read_db $design_dir/$stage.odb
set block [ord::get_db_block]
suppress_message STA 1212
suppress_message STA 1140
suppress_message STA 1111
set libraries [lsort [glob $platform_dir/lib/asap7sc7p5t_*_*VT_${kit_corner}_nldm_*.lib]]
if {[llength $libraries] != 15} {
  error "expected 15 Liberty files of $kit_corner in $platform_dir/lib, found [llength $libraries]"
}
foreach path $libraries {
  read_liberty $path
}
foreach master $macro_masters {
  read_liberty $platform_dir/lib/$master.lib
}
if {![regexp {voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)} [read_text [lindex $libraries 0]] -> supply]} {
  error "no VDD voltage in [lindex $libraries 0]"
}

# FANOUT
# OpenSTA's fanout count crashes (signal 11 in CheckFanouts) on a design
# with no fanout limit, and neither the kit's Liberty nor the SDC sets one.
# Fanout is counted only where some file sets a limit.
set limit_files [concat $libraries [glob $root/constraints/*.sdc]]
set fanout_limited [expr {![catch {exec grep -l -E {max_fanout|set_max_fanout} {*}$limit_files}]}]

# TIMING BY MODE
# The parasitics are read before the SDC, because at_mean_arrival picks the
# reference pin of the port budgets from the timing that it finds. Read
# without them, it picked a pin 150 ps later than the mean on the routed
# tree. A load set after the SPEF is timed wrongly until the SPEF is read
# again, so it is read once more. shift.sdc sets every constraint of
# func.sdc again.
set spef $design_dir/$stage.spef
set ::clock_tree_built 1
read_spef $spef
set summary {}
foreach mode {func shift} {
  uplevel #0 [list source $root/constraints/$mode.sdc]

  # A clock gate whose test enable is held at 1 passes no clock edge in
  # OpenSTA, so in shift the flops behind every gate would go untimed. Both
  # test pins are left free there, as the final stage leaves scan_en. The
  # tester holds scan_en for the whole shift, so no path from it is timed,
  # as under the SDC's case analysis. test_mode has no input delay in shift.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_false_path -from [get_ports scan_en]
  }
  read_spef $spef

  set setup_wns [ps [sta::worst_slack_cmd max]]
  set setup_tns [ps [sta::total_negative_slack_cmd max]]
  set hold_wns [ps [sta::worst_slack_cmd min]]
  set hold_tns [ps [sta::total_negative_slack_cmd min]]
  foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      error "$mode: slack $value is not a number, so some path is not timed"
    }
  }
  set counts [list \
    setup [sta::endpoint_violation_count max] \
    hold [sta::endpoint_violation_count min] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [expr {$fanout_limited ? [sta::max_fanout_violation_count] : "-"}]]
  lappend summary [list $mode $setup_wns $setup_tns $hold_wns $hold_tns $counts]
  puts "reports: $corner $mode setup $setup_wns ps, hold $hold_wns ps, violations $counts"

  set paths $report_dir/paths_${mode}_$corner.rpt
  write_text $paths "SETUP, $mode, $corner\n\n"
  report_checks -path_delay max -group_path_count 5 -sort_by_slack \
    -fields {slew capacitance fanout input_pin} -digits 1 >> $paths
  set channel [open $paths a]
  puts $channel "\nHOLD, $mode, $corner\n"
  close $channel
  report_checks -path_delay min -group_path_count 5 -sort_by_slack \
    -fields {slew capacitance fanout input_pin} -digits 1 >> $paths
  set channel [open $paths a]
  puts $channel "\nLIMITS, $mode, $corner\n"
  puts $channel "violations: $counts"
  if {$fanout_limited} {
    set kinds {-max_slew -max_capacitance -max_fanout}
  } else {
    puts $channel "No fanout limit is set in the Liberty or the SDC, so fanout is not counted."
    set kinds {-max_slew -max_capacitance}
  }
  puts $channel ""
  close $channel
  report_check_types {*}$kinds -violators -max_count 20 -digits 1 >> $paths
}

# STATIC DROP
# Feed points are sign-off's power.sources. Cells draw their power at this
# corner's supply with OpenSTA's default activity. The drop analysis adds
# the power set for a macro to its view's own, as sign-off adds
# [power.macro_mw], although its report gives only the set figure as the
# macro's power.
set sources_text [read_text $root/signoff/det_slice.power.toml]
foreach net {VDD VSS} {
  if {![regexp "sources\\.$net = \\\[(.*?)\n\\\]" $sources_text -> list]} {
    error "no sources.$net in signoff/det_slice.power.toml"
  }
  set feeds($net) {}
  foreach {match layer x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $list] {
    if {$layer ne "M7"} {
      error "feed point ($x, $y) of $net is on $layer, not M7"
    }
    lappend feeds($net) [list $x $y]
  }
  if {[llength $feeds($net)] == 0} {
    error "sources.$net lists no feed point"
  }
}

# The macro figures are sign-off's [power.macro_mw], in mW.
set limits_text [read_text $root/signoff/det_slice.limits.toml]
if {![regexp {\[power\.macro_mw\]\n([^\[]*)} $limits_text -> table]} {
  error "no \[power.macro_mw\] in signoff/det_slice.limits.toml"
}
set macro_power {}
foreach {match name milliwatts} [regexp -all -inline -line {^(\w+) = ([0-9.]+)$} $table] {
  dict set macro_power $name [expr {$milliwatts / 1000.0}]
}
foreach master $macro_masters {
  if {![dict exists $macro_power $master]} {
    error "no power figure for $master in signoff/det_slice.limits.toml"
  }
}
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
    set macro_total [expr {$macro_total + [dict get $macro_power $master]}]
  }
}
if {$macro_total == 0.0} {
  error "no macro found"
}
set power_file $report_dir/power_$corner.rpt
report_power -digits 4 > $power_file
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} [read_text $power_file] -> internal switching leakage total]} {
  error "report_power gave no total"
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set rails {}
foreach net {VDD VSS} {
  set vsrc $report_dir/ir_${net}_$corner.vsrc
  set lines {}
  foreach feed $feeds($net) {
    lappend lines "[lindex $feed 0], [lindex $feed 1], 1.0, [expr {$net eq "VDD" ? $supply : 0.0}]"
  }
  write_text $vsrc "[join $lines \n]\n"
  set voltages $report_dir/ir_${net}_$corner.voltage.csv
  file delete $voltages
  analyze_power_grid -net $net -vsrc $vsrc -voltage_file $voltages

  # Worst pin of each instance, as drop from the feed voltage.
  set feed_voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  set worst {}
  foreach line [lrange [split [read_text $voltages] \n] 1 end] {
    lassign [split $line ,] name pin layer x y voltage
    if {![string is double -strict $voltage]} {
      continue
    }
    set drop [expr {abs($feed_voltage - $voltage)}]
    if {![dict exists $worst $name] || $drop > [lindex [dict get $worst $name] 0]} {
      dict set worst $name [list $drop $x $y $layer]
    }
  }
  if {[dict size $worst] == 0} {
    error "$net: no instance voltage in $voltages"
  }
  set ranked [lsort -real -decreasing -index 1 [lmap {name entry} $worst {list $name {*}$entry}]]
  set worst_drop [lindex $ranked 0 1]
  set percent [expr {100.0 * $worst_drop / $supply}]

  set lines {}
  lappend lines "STATIC DROP, $net, $corner"
  lappend lines ""
  lappend lines [format "supply %.2f V, worst drop %.2f mV (%.2f%% of the supply, limit 3%%), %d instances with fill and taps" \
    $supply [expr {1000 * $worst_drop}] $percent [dict size $worst]]
  lappend lines ""
  lappend lines "WORST INSTANCES"
  lappend lines ""
  lappend lines "Fill and tap cells draw no current and are left out."
  lappend lines ""
  lappend lines [format "%-56s %-24s %9s %9s %9s" instance master x y drop_mV]
  set listed {}
  foreach entry $ranked {
    lassign $entry name drop x y layer
    set master [[[ord::get_db_block] findInst $name] getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set name [string map {\\ ""} $name]
    lappend listed [list $name $drop]
    lappend lines [format "%-56s %-24s %9.3f %9.3f %9.2f" $name [$master getName] $x $y [expr {1000 * $drop}]]
    if {[llength $listed] == 20} {
      break
    }
  }
  if {[llength $listed] == 0} {
    error "$net: no cell but fill and taps in $voltages"
  }
  lappend rails [list $net $worst_drop $percent {*}[lindex $listed 0] [llength $feeds($net)]]
  lappend lines ""
  lappend lines "FEED POINTS ([llength $feeds($net)] on M7, from signoff/det_slice.power.toml)"
  lappend lines ""
  foreach feed $feeds($net) {
    lappend lines [format "M7 %7.1f %7.1f" {*}$feed]
  }
  write_text $report_dir/ir_${net}_$corner.rpt "[join $lines \n]\n"
}

# SUMMARY
set lines {}
lappend lines "$top, $stage, $corner corner ($kit_corner, [format %.2f $supply] V), parasitics $stage.spef"
lappend lines ""
lappend lines [format "%-6s %12s %12s %12s %12s %6s %6s %6s %6s %6s" mode setup_ps setup_tns_ps hold_ps hold_tns_ps \
  setup hold slew cap fanout]
foreach entry $summary {
  lassign $entry mode setup_wns setup_tns hold_wns hold_tns counts
  lappend lines [format "%-6s %12s %12s %12s %12s %6s %6s %6s %6s %6s" $mode $setup_wns $setup_tns $hold_wns $hold_tns \
    {*}[dict values $counts]]
}
lappend lines "shift: scan_en and test_mode free, so that the flops behind clock gates are timed"
if {!$fanout_limited} {
  lappend lines "fanout: no limit in the Liberty or the SDC"
}
lappend lines ""
lappend lines [format "%-6s %9s %9s %8s  %s" rail drop_mV drop_pct feeds "worst cell, drop_mV"]
foreach entry $rails {
  lassign $entry net drop percent name cell_drop count
  lappend lines [format "%-6s %9.2f %9.2f %8d  %s %.2f" $net [expr {1000 * $drop}] $percent $count $name \
    [expr {1000 * $cell_drop}]]
}
lappend lines ""
lappend lines [format "power for the drop: %.1f mW at OpenSTA's default activity, and %.1f mW of macros on top" \
  [expr {1000 * $total}] [expr {1000 * $macro_total}]]
set summary_file $report_dir/summary_$corner.txt
write_text $summary_file "[join $lines \n]\n"
puts [read_text $summary_file]

# SECTIONS
# Every file must hold each of its sections with content under it.
set missing {}
foreach mode {func shift} {
  set text [read_text $report_dir/paths_${mode}_$corner.rpt]
  foreach kind {SETUP HOLD} next {HOLD LIMITS} {
    set start [string first "$kind, $mode" $text]
    set end [string first "$next, $mode" $text]
    if {$start < 0 || $end < 0 || [string first Startpoint: [string range $text $start $end]] < 0} {
      lappend missing "paths_${mode}_$corner.rpt $kind"
    }
  }
}
foreach net {VDD VSS} {
  set text [read_text $report_dir/ir_${net}_$corner.rpt]
  foreach section {"STATIC DROP" "WORST INSTANCES" "FEED POINTS"} {
    if {[string first $section $text] < 0} {
      lappend missing "ir_${net}_$corner.rpt $section"
    }
  }
}
set text [read_text $summary_file]
foreach row {func shift VDD VSS} {
  if {![regexp -line "^$row\\s+-?\[0-9\]" $text]} {
    lappend missing "summary_$corner.txt $row"
  }
}
if {[llength $missing] > 0} {
  error "reports: $corner missing [join $missing {, }]"
}
puts "reports: $corner written to $report_dir"
