source flow/technology.tcl
source flow/settings.tcl

set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
refuse_withdrawn_macro [list $build_dir/synth.v]
read_verilog $build_dir/synth.v
link_design zealand_cde

# Sizes come from the LEF, so no Liberty is read here.
suppress_message ORD 2011

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# Core size
# The cells are counted as they will stand at placement, every DFFHQN already
# swapped for its scan twin.
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(S?L)$} [$master getName] -> size vt]} {
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
  }
}
set core_area [expr {($cell_area + $scan_growth + $macro_area) / $core_utilization}]

set row_height 0.27
set core_height [expr {$row_height * round(sqrt($core_area / $core_aspect) / $row_height)}]
set core_width [expr {$core_aspect * $core_height}]
puts [format "Core sizing: cells %.0f um2 + scan growth %.0f um2 + macros %.0f um2 = %.0f um2" \
  $cell_area $scan_growth $macro_area [expr {$cell_area + $scan_growth + $macro_area}]]
puts [format "Core sizing: / %.2f = %.0f um2, %.2f x %.2f um (%.0f um2, %.1f%% utilization)" \
  $core_utilization $core_area $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {100 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]

# The outline is fixed at RTL freeze; the sizing above reports what the
# netlist alone would ask for.
set core_height $frozen_core_height
set core_width [expr {$core_aspect * $core_height}]
puts [format "Core outline, fixed at RTL freeze: %.2f x %.2f um (%.1f%% utilization)" \
  $core_width $core_height \
  [expr {100 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]

set core_left [expr {2 * $core_margin}]
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_right + 2 * $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Macro rows
# Each row holds, from the west, two score banks and then eight spectrum banks.
# Facing pairs share a pin channel (MY on the west, pins east; R0 on the east,
# pins west) and stand back to back with the next pair. The spectrum store
# belongs to the engine and the score store to the sequencer.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend banks [$inst getName]
  }
}
set spectrum_banks [lsort -dictionary [lsearch -all -inline $banks engine.store.*]]
set score_banks [lsort -dictionary [lsearch -all -inline $banks sequencer.store.*]]
if {[llength $spectrum_banks] != 16 || [llength $score_banks] != 4 || [llength $banks] != 20} {
  error "expected 16 spectrum and 4 score banks among [llength $banks] SRAMs,\
    found [llength $spectrum_banks] and [llength $score_banks]"
}
set south_row [concat [lrange $score_banks 0 1] [lrange $spectrum_banks 0 7]]
set north_row [concat [lrange $score_banks 2 3] [lrange $spectrum_banks 8 15]]

set ram [$db findMaster fakeram_256x64]
set macro_width [expr {double([$ram getWidth]) / $dbu}]
set macro_height [expr {double([$ram getHeight]) / $dbu}]
set pair_pitch [expr {2 * $macro_width + $pin_channel}]

# The north row sits up to 0.048 um below the core edge, so that its pins land
# on the M4 tracks.
set track 0.048
set row_bottoms [list $core_bottom [expr {$track * floor(($core_top - $macro_height) / $track)}]]

set channels {}
foreach row [list $south_row $north_row] bottom $row_bottoms {
  foreach {west east} $row pair {0 1 2 3 4} {
    set west_left [expr {$core_left + $pair * $pair_pitch}]
    set east_left [expr {$west_left + $macro_width + $pin_channel}]
    place_macro -macro_name $west -location [list $west_left $bottom] -orientation MY
    place_macro -macro_name $east -location [list $east_left $bottom] -orientation R0
    lappend channels [list [expr {$west_left + $macro_width}] $bottom $east_left [expr {$bottom + $macro_height}]]
  }
}
set macro_row_end [expr {$core_left + 5 * $pair_pitch}]
puts [format "Macro rows: %.2f um of %.2f um core width, band %.2f um high" \
  $macro_row_end $core_width [expr {$core_height - 2 * $macro_height}]]

# Pin channels
# The channels carry only the macro pins' wiring. A hard blockage keeps cells
# out, and the hold buffers for the macro inputs stand at the channel mouths.
foreach channel $channels {
  create_blockage -region $channel
}

# Rows, taps and end caps
# Rows within the halo of a macro and row pieces shorter than 14 um are cut,
# since a short row beside a macro gets no tap within reach.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# Pins
# The sample stream enters on the east edge, toward the ingest registers.
# The estimate, ring, ring clock and scan ports leave on the north edge beyond
# the north macro row. The core clock and reset enter at the south-west corner,
# where the chip's clock spine ends.
set ports [lmap term [$block getBTerms] {$term getName}]
set sample_ports [lsearch -all -inline $ports smp_*]
set estimate_ports [lsearch -all -inline $ports est_*]
set ring_ports [lsearch -all -inline $ports ring_*]
set scan_ports [concat test_mode [lsearch -all -inline $ports scan_*]]

set north_free [expr {$macro_row_end + $macro_halo + 2.0}]
set north_end [expr {$core_right - 2.0}]
set north_span [expr {$north_end - $north_free}]
set scan_end [expr {$north_free + 0.15 * $north_span}]
set estimate_end [expr {$scan_end + 0.25 * $north_span}]
set_io_pin_constraint -region top:$north_free-$scan_end -pin_names $scan_ports
set_io_pin_constraint -region top:$scan_end-$estimate_end -pin_names $estimate_ports
set_io_pin_constraint -region top:$estimate_end-$north_end -pin_names $ring_ports
set_io_pin_constraint -region right:[expr {$core_bottom + 20}]-[expr {$core_top - 20}] \
  -pin_names $sample_ports

# Both are one track wide, at the layer's minimum width: the kit forbids an M5
# or M7 width that is an even multiple of the minimum (M5.W.3, M7.W.3), and its
# width tables allow 1, 5, 9 and more tracks only.
place_pin -pin_name clk -layer M7 -location [list [expr {$core_left + 1.0}] 0] \
  -pin_size {0.032 0.384} -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$core_left + 3.0}] 0] \
  -pin_size {0.024 0.384} -force_to_die_boundary
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 4 -min_distance_in_tracks

write_db $build_dir/floorplan.odb
