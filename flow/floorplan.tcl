source [file join [file dirname [info script]] common.tcl]

# NETLIST
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_verilog $design_dir/1_synth.v
link_design $top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The outline is frozen: 282.960 x 176.850 um, 653 rows of 0.27 um with one
# row of margin at the north and south edges, which keeps the outermost rails
# and their vias inside the die. Its width is 1.6 times its height, on the
# site grid (1.6 x 0.27 um is eight sites of 0.054 um). The plan (Floorplan,
# Outline) derives it from the netlist at RTL freeze; the stage reports the
# utilization that the present netlist gives on it.
set width 282.960
set height 176.850
set row_height 0.27
set margin $row_height
set core_bottom [format %.3f $margin]
set core_top [format %.3f [expr {$height - $margin}]]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "outline: cells %.1f um2, macros %.1f um2, die %s x %s um, core %s x %s um, utilization %.2f%%" \
  $cell_area $macro_area $width $height $width [format %.3f [expr {$core_top - $core_bottom}]] \
  [expr {100.0 * ($cell_area + $macro_area) / ($width * ($core_top - $core_bottom))}]]

initialize_floorplan -die_area "0 0 $width $height" -core_area "0 $core_bottom $width $core_top" -site $site

# TRACKS AND LAYERS
source $track_file
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACROS
# Macros are found by master and by the indices in their hierarchical names,
# so that renamed wrappers still land in their slots. A channel macro's name
# holds its bank (0 to 3) and then its 64-bit slice of the row (0 to 2).
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

set channel_macros [macros_of fakeram_256x64]
set wide_macros [macros_of fakeram_256x128]
set sample_macros [macros_of fakeregfile_128x64]
set mf_macros [macros_of fakeregfile_32x46]
if {[llength $channel_macros] != 12 || [llength $wide_macros] != 3 ||
    [llength $sample_macros] != 1 || [llength $mf_macros] != 1} {
  error "expected 12, 3, 1 and 1 macros, found [llength $channel_macros], [llength $wide_macros],\
    [llength $sample_macros] and [llength $mf_macros]"
}

foreach inst $channel_macros {
  if {![regexp {bank[^0-9]*([0-9]+)\D+([0-9]+)} [$inst getName] -> bank slice]} {
    error "no bank and slice index in [$inst getName]"
  }
  set channel($bank,$slice) $inst
}
if {[array size channel] != 12} {
  error "channel macros do not cover banks 0 to 3 and slices 0 to 2"
}

set ram_width [expr {double([[[lindex $channel_macros 0] getMaster] getWidth]) / $dbu}]
set ram_height [expr {double([[[lindex $channel_macros 0] getMaster] getHeight]) / $dbu}]
set wide_width [expr {double([[[lindex $wide_macros 0] getMaster] getWidth]) / $dbu}]
set wide_height [expr {double([[[lindex $wide_macros 0] getMaster] getHeight]) / $dbu}]

# Macro pins are on M4 (0.048 um pitch), so a macro's lower edge is kept on a
# multiple of that pitch and its left edge on the site grid. Rows "flush"
# with a core edge therefore lie within 0.048 um of it.
proc snap {value step} {
  return [format %.3f [expr {floor($value / $step + 1e-6) * $step}]]
}

proc snap_up {value step} {
  return [format %.3f [expr {ceil($value / $step - 1e-6) * $step}]]
}

set west_strip 16.0
set pin_channel 10.0
set pair_gap 2.0
set halo 2.0

# The rows of a pin channel are 6 um wide between the halos and must reach a
# VDD and a VSS M5 strap (every 3 um, see the grid). A channel centred on a
# strap would hold only one, so channel centres are moved to lie half way
# between straps, the west strip giving way by up to 1.5 um.
set strap_step 3.0
proc off_grid {centre} {
  return [expr {fmod($centre - $::strap_step / 2 + 100 * $::strap_step, $::strap_step)}]
}

# Channel rows. North holds set A (banks 0 and 1), south holds set B (banks 2
# and 3). Pair p holds slice p of both banks of the row. The left macro is
# mirrored so that its pins face east into the shared pin channel.
set pair_pitch [expr {2 * $ram_width + $pin_channel + $pair_gap}]
set middle_channel [expr {$west_strip + $pair_pitch + $ram_width + $pin_channel / 2}]
set shift [off_grid $middle_channel]
if {$shift > $strap_step / 2} {
  set shift [expr {$shift - $strap_step}]
}
set west_strip [expr {$west_strip - $shift}]
foreach {row y_row} [list 0 [snap [expr {$core_top - $ram_height}] 0.048] 1 [snap_up $core_bottom 0.048]] {
  for {set pair 0} {$pair < 3} {incr pair} {
    set x_left [snap [expr {$west_strip + $pair * $pair_pitch}] 0.054]
    set x_right [snap [expr {$x_left + $ram_width + $pin_channel}] 0.054]
    place_at $channel([expr {2 * $row}],$pair) $x_left $y_row MY
    place_at $channel([expr {2 * $row + 1}],$pair) $x_right $y_row R0
  }
}
set rows_end [expr {$west_strip + 3 * $pair_pitch - $pair_gap}]

# North-east group. The Gram halves face each other across one pin channel
# over the array, the lower half (entries 0 to 3, "lo" or index 0 in its
# name) to the west. The pair-word macro ("pair" in its name) sits back to
# back with the upper half and faces east to the projection and LLR units.
set pair_word {}
set gram_lower {}
set gram_upper {}
foreach inst $wide_macros {
  set name [$inst getName]
  if {[string match -nocase *pair* $name]} {
    lappend pair_word $inst
  } elseif {[regexp {_lo\M|\[0\]} $name]} {
    lappend gram_lower $inst
  } else {
    lappend gram_upper $inst
  }
}
if {[llength $pair_word] != 1 || [llength $gram_lower] != 1 || [llength $gram_upper] != 1} {
  error "cannot tell the pair-word macro and the Gram halves apart by name"
}
set gram [concat $gram_lower $gram_upper]

set y_north [snap [expr {$core_top - $wide_height}] 0.048]
set gram_gap [expr {$pair_gap + $strap_step - [off_grid [expr {$rows_end + $pair_gap + $wide_width + $pin_channel / 2}]]}]
set gram_gap [expr {$gram_gap >= $pair_gap + $strap_step ? $gram_gap - $strap_step : $gram_gap}]
set x_gram [snap [expr {$rows_end + $gram_gap}] 0.054]
place_at [lindex $gram 0] $x_gram $y_north MY
set x_gram_upper [snap [expr {$x_gram + $wide_width + $pin_channel}] 0.054]
place_at [lindex $gram 1] $x_gram_upper $y_north R0
set x_pair_word [snap [expr {$x_gram_upper + $wide_width + $pair_gap}] 0.054]
place_at $pair_word $x_pair_word $y_north MY
set group_end [expr {$x_pair_word + $wide_width}]

# Sample buffer at the corridor's east end, pins east towards the array.
set sample [lindex $sample_macros 0]
set sample_width [expr {double([[$sample getMaster] getWidth]) / $dbu}]
set sample_height [expr {double([[$sample getMaster] getHeight]) / $dbu}]
set corridor_middle [expr {$height / 2.0}]
place_at $sample [snap [expr {$rows_end - $sample_width}] 0.054] \
  [snap [expr {$corridor_middle - $sample_height / 2.0}] 0.048] MY

# MF buffer east of the array, under the pair-word macro and flush with its
# east edge, pins west towards the array.
set mf [lindex $mf_macros 0]
set mf_width [expr {double([[$mf getMaster] getWidth]) / $dbu}]
set mf_height [expr {double([[$mf getMaster] getHeight]) / $dbu}]
place_at $mf [snap [expr {$group_end - $mf_width}] 0.054] \
  [snap [expr {$y_north - 2 * $halo - $mf_height}] 0.048] R0

# Halos, kept in the database for the floorplan check and later stages.
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [concat $channel_macros $wide_macros $sample_macros $mf_macros] {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# PINS
# Pins keep clear of the grid's M5, M6 and M7 straps, which lie every 3 um
# (VSS at 6n um, VDD at 3 + 6n um, up to 0.416 um wide). A slot within 0.4 um
# of a strap centre moves its pin to M4, which carries no strap.
set strap_clear 0.4
suppress_message PPL 70
set track(M4) {0.012 0.048}
set track(M5) {0.012 0.048}
set track(M6) {0.016 0.064}
set track(M7) {0.016 0.064}

proc on_track {layer value} {
  lassign $::track($layer) offset pitch
  return [format %.3f [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]]
}

proc near_strap {value} {
  set offset [expr {fmod($value, $::strap_step)}]
  return [expr {$offset < $::strap_clear || $offset > $::strap_step - $::strap_clear}]
}

# Places pins in order along one edge, one slot every pitch um, alternating
# between the two layers given. A slot on a strap moves to the other layer if
# that one is free there, and otherwise to the next free position.
proc place_edge {edge pins start pitch layers} {
  set position $start
  set index 0
  foreach pin $pins {
    set choices [list [lindex $layers [expr {$index % 2}]] [lindex $layers [expr {($index + 1) % 2}]]]
    while {1} {
      set layer {}
      foreach choice $choices {
        if {$choice eq "M4" || ![near_strap $position]} {
          set layer $choice
          break
        }
      }
      if {$layer ne {}} {
        break
      }
      set position [expr {$position + ($pitch > 0 ? 0.25 : -0.25)}]
    }
    set at [on_track $layer $position]
    switch $edge {
      west  { place_pin -pin_name $pin -layer $layer -location [list 0 $at] -force_to_die_boundary }
      east  { place_pin -pin_name $pin -layer $layer -location [list $::width $at] -force_to_die_boundary }
      south { place_pin -pin_name $pin -layer $layer -location [list $at 0] -force_to_die_boundary }
      north { place_pin -pin_name $pin -layer $layer -location [list $at $::height] -force_to_die_boundary }
    }
    set position [expr {$position + $pitch}]
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc port_width {name} {
  set count 0
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match "$name\\\[*" [$term getName]]} {
      incr count
    }
  }
  return $count
}

# West edge, north to south: upper half of the channel row, the sample
# stream at mid-height facing the sample buffer, then the lower half and the
# channel handshake.
set chan_bits [bus s_chan_tdata [port_width s_chan_tdata]]
set west_pins [concat \
  [lrange $chan_bits 0 95] \
  [bus s_samp_tuser [port_width s_samp_tuser]] s_samp_tlast s_samp_tvalid s_samp_tready \
  [bus s_samp_tdata [port_width s_samp_tdata]] \
  [lrange $chan_bits 96 end] \
  [bus s_chan_tuser [port_width s_chan_tuser]] s_chan_tlast s_chan_tvalid s_chan_tready]
set west_pitch 0.5
set west_top [expr {$corridor_middle + $west_pitch * (96 + 27)}]
place_edge west $west_pins $west_top -$west_pitch {M4 M6}

# East edge, centred: the LLR stream.
set east_pins [concat \
  [bus m_llr_tuser [port_width m_llr_tuser]] m_llr_tlast m_llr_tvalid m_llr_tready \
  [bus m_llr_tdata [port_width m_llr_tdata]]]
set east_pitch 1.0
place_edge east $east_pins [expr {$corridor_middle + $east_pitch * [llength $east_pins] / 2.0}] -$east_pitch {M4 M6}

# South edge, east of the south macro row: resets, ring, then test.
set south_pins [concat \
  core_rst_n ring_rst_n [bus ring_in_data 8] ring_in_valid ring_clk \
  ring_out_valid [bus ring_out_data 8] \
  scan_en test_mode [bus scan_in [port_width scan_in]] [bus scan_out [port_width scan_out]]]
set south_pitch 1.0
place_edge south $south_pins [expr {$rows_end + $halo + 2.0}] $south_pitch {M5 M7}

# The clock enters on the north edge within 5 um of the north-west corner,
# where the chip's spine drops in, between the edge and the first M7 strap.
place_edge north core_clk 1.5 1.0 {M7 M7}

set unplaced {}
foreach term [$block getBTerms] {
  if {[llength [$term getBPins]] == 0} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: $unplaced"
}

# TAPS
# Rows are cut around the halos first, so every row segment beside a macro
# gets its own end taps.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

write_db $design_dir/2_floorplan.odb
