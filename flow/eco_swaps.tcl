# The setup ECO's search, run by finish.tcl in a session of its own on the
# database that the hold and slew ECO routed.
#
# repair_timing picks faster flavours of the cells on failing paths. A
# cell's LVT, RVT and SLVT flavours share footprint and pins, so applied to
# the routed database they move no cell and need no new wire. The search
# runs here because its swaps drop the wires of the cells' nets: the global
# router, whose incremental mode repair_timing needs (else signal 11 in
# grt::GlobalRouter::addDirtyNet), rips them up, which left 329 nets open
# in the first final database. This session writes the swaps as a list and
# ends; finish.tcl applies them to the routed database with odb alone.
#
# Extraction here is safe, because this session writes no database.
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 8_vias
set block [ord::get_db_block]
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $design_dir/8_vias.spef
foreach corner {slow fast} {
  read_spef -corner $corner $design_dir/8_vias.spef
}

set swap_file $design_dir/8_final.swaps
set channel [open $swap_file.tmp w]
if {[sta::worst_slack_cmd max] < 0} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_timing -setup -sequence vt_swap -repair_tns 100
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      error "the flavour swaps added $name"
    }
    set old [dict get $before $name]
    set master [$inst getMaster]
    if {[$master getName] eq $old} {
      continue
    }
    # The move may also pick a larger size, which would need new wires:
    # such a cell takes its own size in SLVT instead.
    set original [[ord::get_db] findMaster $old]
    if {[$master getWidth] != [$original getWidth] || [$master getHeight] != [$original getHeight]} {
      set fast [[ord::get_db] findMaster [regsub {_(L|R|SL)$} $old _SL]]
      if {$fast eq "NULL" || [$fast getWidth] != [$original getWidth]} {
        continue
      }
      puts "eco: $name takes [$fast getName], not [$master getName]"
      set master $fast
    }
    puts $channel [list $name [$master getName]]
  }
  if {[llength [$block getInsts]] != [dict size $before]} {
    error "the flavour swaps removed cells"
  }
}
close $channel
file rename -force $swap_file.tmp $swap_file
