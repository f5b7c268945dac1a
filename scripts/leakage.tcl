set root [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $root/build/platform
set design_dir $root/build/det_slice

# SETTINGS
# LEAKAGE_STAGE names the database (11_rowshift by default) and
# LEAKAGE_CORNER the kit corner whose Liberty is read (TT, SS or FF).
set stage 11_rowshift
if {[info exists ::env(LEAKAGE_STAGE)]} {
  set stage $::env(LEAKAGE_STAGE)
}
set corner TT
if {[info exists ::env(LEAKAGE_CORNER)]} {
  set corner $::env(LEAKAGE_CORNER)
}
set macro_masters {fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46}

proc fail {message} {
  puts "leakage: FAIL $message"
  exit 1
}

# LIBRARIES
# Five families in three flavours. The macros have a typical view only,
# which every corner reads.
suppress_message STA 1212
suppress_message STA 1140
suppress_message STA 1111
set libraries [lsort [glob -nocomplain $platform_dir/lib/asap7sc7p5t_*_*VT_${corner}_nldm_*.lib]]
if {[llength $libraries] != 15} {
  fail "expected 15 Liberty files of corner $corner in $platform_dir/lib, found [llength $libraries]"
}
foreach master $macro_masters {
  lappend libraries $platform_dir/lib/$master.lib
}
foreach path $libraries {
  if {[catch {read_liberty $path} message]} {
    fail "cannot read $path: $message"
  }
}

# DESIGN
set database $design_dir/$stage.odb
if {![file exists $database]} {
  fail "no database $database"
}
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
set_thread_count 4

# Every instance with a signal pin must have a Liberty cell, or its leakage
# would be left out without a word. Fill and tap cells have none.
set used {}
foreach inst [[ord::get_db_block] getInsts] {
  dict incr used [[$inst getMaster] getName]
}
set missing {}
set counted 0
dict for {name count} $used {
  set master [[ord::get_db] findMaster $name]
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} {
    continue
  }
  incr counted $count
  if {[get_lib_cells -quiet */$name] eq {}} {
    lappend missing "$name ($count)"
  }
}
if {[llength $missing] > 0} {
  fail "instances of [llength $missing] masters have no Liberty cell at $corner: [lrange $missing 0 4]"
}

# The clocks are read so that the clock tree's cells count as clock power.
set ::clock_tree_built 1
if {[catch {source $root/constraints/func.sdc} message]} {
  fail "cannot read the constraints: $message"
}

# LEAKAGE
# No workload is read, so state-dependent leakage takes OpenSTA's default
# input activity. design_power gives internal, switching, leakage and total for the whole
# design and then for each group, in report_power's order.
set groups {total sequential combinational clock macro pad}
set values [sta::design_power [sta::cmd_scene]]
if {[llength $values] < 4 * [llength $groups]} {
  fail "the power report has [llength $values] figures"
}
puts [format "leakage: %s at %s, %d instances with a Liberty cell" $stage $corner $counted]
set sum 0.0
foreach group $groups {
  set index [lsearch $groups $group]
  set leakage [expr {[lindex $values [expr {4 * $index + 2}]] * 1e3}]
  if {$group ne "total"} {
    set sum [expr {$sum + $leakage}]
    puts [format "  %-14s %9.4f mW" $group $leakage]
  } else {
    set total $leakage
  }
}

# OpenSTA's total differs a little from the sum of its groups, so the
# difference is shown.
puts [format "  %-14s %9.4f mW" "in no group" [expr {$total - $sum}]]
puts [format "  %-14s %9.4f mW" total $total]
if {!($total > 0.0)} {
  fail "no leakage found"
}
puts "leakage: $corner PASS"
