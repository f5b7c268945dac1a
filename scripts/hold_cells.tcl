set root [file normalize [file join [file dirname [info script]] ..]]
set design_dir $root/build/det_slice

# SETTINGS
# The database comes from HOLD_CELLS_STAGE (11_rowshift by default) and the
# limit from HOLD_CELLS_LIMIT. HOLD_CELLS_OUT names a folder for the tables.
set stage 11_rowshift
if {[info exists ::env(HOLD_CELLS_STAGE)]} {
  set stage $::env(HOLD_CELLS_STAGE)
}
set limit 5000
if {[info exists ::env(HOLD_CELLS_LIMIT)]} {
  set limit $::env(HOLD_CELLS_LIMIT)
}
set out_dir ""
if {[info exists ::env(HOLD_CELLS_OUT)]} {
  set out_dir $::env(HOLD_CELLS_OUT)
  file mkdir $out_dir
}
set stages {6_cts 7_grt 7_route 8_eco_route 8_vias 8_final 9_relax 10_clamp 11_rowshift 12_gating 13_gating_hold}

proc fail {message} {
  puts "hold cells: FAIL $message"
  exit 1
}

if {![string is integer -strict $limit]} {
  fail "HOLD_CELLS_LIMIT is $limit, not a whole number"
}
set position [lsearch -exact $stages $stage]
if {$position < 0} {
  fail "no stage $stage among $stages"
}
if {[catch {read_db $design_dir/$stage.odb} message]} {
  fail "cannot read $design_dir/$stage.odb: $message"
}
set_thread_count 4
set block [ord::get_db_block]

# HOLD CELLS
# Hold repair names its cells hold<N>. They are HB4xp67, unless a later
# repair resized one (to BUFx2, for example). The ECO's long-wire buffers
# are hold_drive<N> (BUFx4f) and its last-resort delay cells hold_eco<N>
# (HB2xp67). An HB cell under any other name counts as well.
proc is_hold {inst} {
  expr {[string match hold* [$inst getName]] || [string match HB*xp67_* [[$inst getMaster] getName]]}
}
set holds {}
set masters {}
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set master [$inst getMaster]
  set name [$inst getName]
  regsub {[0-9]+$} $name {} prefix
  dict set holds $name $inst
  dict incr masters "$prefix [$master getName]"
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {[dict size $holds] == 0 && $stage ne "6_cts"} {
  fail "no hold cell found in $stage"
}
puts [format "hold cells: %s, %d cells of %.1f um2" $stage [dict size $holds] $area]
dict for {key count} $masters {
  lassign $key prefix master
  puts [format "  %-12s %-22s %6d" $prefix $master $count]
}

# ENDPOINTS
# Each hold cell is followed through later hold cells and combinational
# cells to the pins that check it: macro inputs, flop D and SI, clock gate
# enables and output ports. A cone deeper than six cells ends as other.
proc is_sequential {master} {
  if {[$master isBlock]} {
    return 1
  }
  foreach pattern {SDF* DFF* ICG* DHL* DLL* ASYNC*} {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}

proc pin_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [$iterm getMTerm]
  set pin_name [$pin getName]
  if {[$master isBlock]} {
    regsub {\[[0-9]+\]$} $pin_name {} base
    switch -glob $base {
      *addr_in { set group addr }
      wd_in - wdata_in - wmask_in { set group data }
      default { set group enable }
    }
    return [list macro $group [$inst getName]]
  }
  if {[string match ICG* [$master getName]]} {
    return [list gate $pin_name {}]
  }
  switch $pin_name {
    SI { return [list si SI {}] }
    SE { return [list scan_enable SE {}] }
    default { return [list d $pin_name {}] }
  }
}

set memo {}
proc net_endpoints {net depth} {
  set name [$net getName]
  if {[dict exists $::memo $name]} {
    return [dict get $::memo $name]
  }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list [$bterm getName] port {} {}]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_hold $inst] || ![is_sequential $master]} {
      if {$depth >= 6} {
        lappend found [list [$inst getName] other {} {}]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[net_endpoints [$output getNet] [expr {$depth + 1}]]
        }
      }
      continue
    }
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    lappend found [list $pin {*}[pin_class $iterm]]
  }
  set found [lsort -unique $found]
  dict set ::memo $name $found
  return $found
}

# CHAINS
# A chain starts at the first non-hold driver before a hold cell. Its depth
# counts the hold cells from that driver, so the cells that one driver's
# loads each got can be seen side by side.
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}
proc chain_start {inst} {
  set depth 1
  while 1 {
    set net [input_net $inst]
    if {$net eq "NULL"} {
      return [list "" $depth]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list [$net getName] $depth]
    }
    if {[string match *dbBTerm* $driver]} {
      return [list [$driver getName] $depth]
    }
    set upstream [$driver getInst]
    if {![is_hold $upstream]} {
      return [list "[$upstream getName]/[[$driver getMTerm] getName]" $depth]
    }
    set inst $upstream
    incr depth
  }
}

# STAGES
# A cell belongs to the first stage whose database holds its name.
set added {}
set earlier [lrange $stages 0 [expr {$position - 1}]]
foreach previous $earlier {
  set path $design_dir/$previous.odb
  if {![file exists $path]} {
    fail "no database of $previous, which the stage count needs"
  }
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $path} message]} {
    fail "cannot read $path: $message"
  }
  set names {}
  foreach inst [[[$database getChip] getBlock] getInsts] {
    dict set names [$inst getName] 1
  }
  odb::dbDatabase_destroy $database
  dict for {name inst} $holds {
    if {![dict exists $added $name] && [dict exists $names $name]} {
      dict set added $name $previous
    }
  }
}

# CLASSES
# A cell that reaches endpoints of several classes counts once, in the
# first class of this order.
set order {macro d si gate scan_enable port other}
set class_count {}
set mixed 0
set by_stage {}
set by_macro {}
set class_stage {}
set cell_class {}
set starts {}
set endpoint_depth {}
set cells_table {}
dict for {name inst} $holds {
  set endpoints [net_endpoints [[$inst findITerm Y] getNet] 0]
  set classes [lsort -unique [lmap endpoint $endpoints {lindex $endpoint 1}]]
  set class other
  foreach candidate $order {
    if {$candidate in $classes} {
      set class $candidate
      break
    }
  }
  if {[llength $classes] > 1} {
    incr mixed
  }
  set detail ""
  if {$class eq "macro"} {
    lassign [lsearch -inline -index 1 $endpoints macro] pin kind group detail
    set class "macro $group"
    dict incr by_macro "[string map {\\ {}} $detail] $group"
  }
  set from $stage
  if {[dict exists $added $name]} {
    set from [dict get $added $name]
  }
  dict incr class_count $class
  dict incr by_stage $from
  dict incr class_stage "$class $from"
  lassign [chain_start $inst] start depth
  dict lappend starts $start [list $name $depth]
  foreach endpoint $endpoints {
    set pin [lindex $endpoint 0]
    if {![dict exists $endpoint_depth $pin] || [lindex [dict get $endpoint_depth $pin] 0] < $depth} {
      dict set endpoint_depth $pin [list $depth [lrange $endpoint 1 end]]
    }
  }
  dict set cell_class $name $class
  lappend cells_table [list $name [[$inst getMaster] getName] $from $class $detail $start $depth]
}

set columns [lmap previous [concat $earlier $stage] {
  if {![dict exists $by_stage $previous]} continue
  set previous
}]
puts [format "  %-16s %6s %s" "protects" total [join [lmap column $columns {format %12s $column}] ""]]
foreach class [lsort [dict keys $class_count]] {
  set row [lmap column $columns {
    format %12d [expr {[dict exists $class_stage "$class $column"] ? [dict get $class_stage "$class $column"] : 0}]
  }]
  puts [format "  %-16s %6d %s" $class [dict get $class_count $class] [join $row ""]]
}
puts [format "  %-16s %6d %s" total [dict size $holds] [join [lmap column $columns {format %12d [dict get $by_stage $column]}] ""]]
puts "  cells that reach endpoints of more than one class: $mixed"
puts "  macro inputs by macro:"
set macros [lsort -unique [lmap key [dict keys $by_macro] {lindex $key 0}]]
foreach macro $macros {
  set row [lmap group {addr data enable} {
    expr {[dict exists $by_macro "$macro $group"] ? [dict get $by_macro "$macro $group"] : 0}
  }]
  puts [format "    %-48s addr %3d  data %3d  enable %2d" $macro {*}$row]
}

# CHAIN LENGTHS
# Hold cells between an endpoint and the driver of its deepest chain.
set lengths {}
dict for {pin entry} $endpoint_depth {
  dict incr lengths [lindex $entry 0]
}
puts "  endpoints [dict size $endpoint_depth], by the length of their chain:"
foreach length [lsort -integer [dict keys $lengths]] {
  puts [format "    %2d cells %6d endpoints" $length [dict get $lengths $length]]
}

# SHARED DRIVERS
# A driver whose net feeds several chains is a candidate for one shared
# delay cell. Sharing the shortest chain's depth saves (chains - 1) times
# that depth at most; whether the loads' places allow it is not judged here.
proc ends_chain {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![is_hold [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}
set shared 0
set shared_cells 0
set saving 0
set fans {}
set fan_kinds {}
dict for {start members} $starts {
  set heads 0
  set shortest ""
  set kinds {}
  foreach member $members {
    lassign $member name depth
    if {$depth == 1} {
      incr heads
      lappend kinds [dict get $cell_class $name]
    }
    if {[ends_chain [dict get $holds $name]] && ($shortest eq "" || $depth < $shortest)} {
      set shortest $depth
    }
  }
  if {$heads < 2 || $shortest eq ""} {
    continue
  }
  incr shared
  incr shared_cells [llength $members]
  dict incr fans $heads
  dict incr fan_kinds [join [lsort $kinds] " + "]
  incr saving [expr {($heads - 1) * $shortest}]
}
puts "  drivers whose loads each got their own chain: $shared, holding $shared_cells cells"
foreach heads [lsort -integer [dict keys $fans]] {
  puts [format "    %2d chains %6d drivers" $heads [dict get $fans $heads]]
}
foreach kinds [lsort [dict keys $fan_kinds]] {
  puts [format "    %-36s %6d drivers" $kinds [dict get $fan_kinds $kinds]]
}
puts "  cells that one shared chain per driver would save at most: $saving"

# TABLES
if {$out_dir ne ""} {
  set channel [open $out_dir/hold_cells.tsv w]
  puts $channel "cell\tmaster\tstage\tclass\tmacro\tdriver\tdepth"
  foreach row $cells_table {
    puts $channel [join $row \t]
  }
  close $channel
  set channel [open $out_dir/hold_endpoints.tsv w]
  puts $channel "endpoint\tclass\tgroup\tmacro\tcells"
  dict for {pin entry} $endpoint_depth {
    lassign $entry depth kind
    puts $channel [join [list $pin {*}$kind $depth] \t]
  }
  close $channel
}

# COUNT
set count [dict size $holds]
puts "hold cells: $stage $count (limit $limit)"
if {$count > $limit} {
  fail "$count hold cells in $stage, limit $limit"
}
puts "hold cells: PASS"
