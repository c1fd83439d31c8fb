source flow/technology.tcl
source flow/settings.tcl

set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build_dir/route.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner fast $lib
}
set_wire_parasitics
set_dont_use $repair_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/route.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Room for new cells
# The decap and filler from the route stage go, and come back at the end.
foreach inst [$block getInsts] {
  if {[string match FILL_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}

# Cells as routed
# Every placed cell is locked while the repairs legalize, so only new and
# resized cells move, and each cell's master is kept to find what changed.
set masters {}
set locked {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Repairs on the extracted parasitics
global_route -start_incremental
repair_timing -setup -setup_margin 3 -repair_tns 100
repair_timing -hold -hold_margin 3
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets on a new or resized cell lose their wires, so the router joins them again.
set changed 0
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $changed new or resized cells, [dict size $rerouted] nets to route again"
global_route -end_incremental
check_placement

# Decap and filler as in the route stage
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

# Detailed route of the nets without wires
set trunk_layers {M6 M7}
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
detailed_route -output_drc $build_dir/eco_drc.rpt -output_maze $build_dir/eco_maze.log -verbose 1

set drc_count 0
if {[file exists $build_dir/eco_drc.rpt]} {
  set channel [open $build_dir/eco_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "ECO route: $drc_count violations"
check_antennas -report_file $build_dir/eco_antenna.rpt
write_db $build_dir/eco.odb

# Timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco.spef
}

set stage eco
source flow/report.tcl
source flow/record.tcl
