set db $::env(TOP_RULES_DB)
if {![file exists $db]} {
  puts "top rules: FAIL, no database $db"
  exit 1
}
read_db $db
set block [ord::get_db_block]

# TOP NETS
set checked 0
set missing {}
foreach net [$block getNets] {
  if {![regexp {^clock_(root|spine_[0-9]+|h[0-9]+_[0-9]+|tap_[0-9]+)_net$} [$net getName]]} {
    continue
  }
  incr checked
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_top"} {
    lappend missing [$net getName]
  }
}
if {$checked == 0} {
  puts "top rules: FAIL, no top net of the tree in $db"
  exit 1
}
if {[llength $missing] > 0} {
  puts "top rules: FAIL, [llength $missing] of $checked top nets without clock_top: [join $missing { }]"
  exit 1
}
puts "top rules: $checked top nets carry clock_top"
