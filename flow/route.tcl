source flow/technology.tcl
source flow/settings.tcl

set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build_dir/global_route.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Decap and filler
# Decap cells carry M1 shapes of their own, so they go in ahead of the router
# and it routes around them. Filler closes the odd gaps that decap can't, and
# each Vt needs its own to continue its neighbours' implant.
set fill {}
foreach vt {L SL} {
  foreach size {10 6 4 2 1} {
    lappend fill DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fill FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix FILL_ $fill
global_connect
check_placement

# M3 wire ends
# The kit wants 25 nm from an M3 edge of at most 36 nm to a longer edge
# (M3.S.2). The technology LEF's end-of-line rule asks 18 nm, from ends
# narrower than 25 nm, and only where a parallel edge runs beside the end, so
# on the fourteenth pass two signal wire ends stood 24 nm from a grid via pad's
# cover. The router gets the kit's figure here, for every end of at most 36 nm
# whatever runs beside it. The database keeps the rule, so the ECO rounds'
# routes follow it too. Tip to tip stays at the LEF's 31 nm (M3.S.4).
proc kit_end_of_line {tech layer_name space width} {
  set layer [$tech findLayer $layer_name]
  set rules [$layer getTechLayerSpacingEolRules]
  if {[llength $rules] != 1} {
    error "$layer_name has [llength $rules] end-of-line spacing rules, where one was expected"
  }
  set rule [lindex $rules 0]
  puts [format "%s end of line, LEF: %d nm from ends under %d nm, parallel edge %s" $layer_name \
    [$rule getEolSpace] [$rule getEolWidth] [expr {[$rule isParallelEdgeValid] ? "required" : "not required"}]]
  $rule setEolSpace $space
  $rule setEolWidth $width
  $rule setParallelEdgeValid 0
  puts [format "%s end of line, routed: %d nm from ends under %d nm, parallel edge not required" $layer_name \
    [$rule getEolSpace] [$rule getEolWidth]]
}
if {$dbu != 1000} {
  error "the end-of-line figures are in nm, and the database has $dbu units a micron"
}
kit_end_of_line [[ord::get_db] getTech] M3 25 37

# Detailed route
set trunk_layers {M6 M7}
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
detailed_route -output_drc $build_dir/route_drc.rpt -output_maze $build_dir/route_maze.log \
  -save_guide_updates -verbose 1

set drc_count 0
if {[file exists $build_dir/route_drc.rpt]} {
  set channel [open $build_dir/route_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "Detailed route: $drc_count violations"
check_antennas -report_file $build_dir/route_antenna.rpt

# The database is written ahead of extraction, which drops the router's patches.
write_db $build_dir/route.odb

# Timing on extracted parasitics
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner fast $lib
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef

# The SDC's port budgets take their reference register from the clock
# arrivals at the time it is read, so the extracted parasitics come first, as
# in the sign-off run, and are read again for the SDC's loads.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/route.spef
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/route.spef
}

set stage route
source flow/report.tcl
source flow/record.tcl

