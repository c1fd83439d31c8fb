source flow/technology.tcl
source flow/settings.tcl

set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Two rounds, each one session: the first repairs the routed database, and
# the second catches what the first one's new routes moved. On the seventh
# pass a slew buffer on a write-data net left -1.2 ps of hold at an SRAM data
# pin once routed.
set round $::env(ECO_ROUND)
set input [dict get {1 route 2 eco_1} $round]
set output [dict get {1 eco_1 2 eco} $round]
read_db $build_dir/$input.odb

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
  read_spef -corner $corner $build_dir/$input.spef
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

proc distance_um {a b} {
  return [expr {double(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / $::dbu}]
}

# Repairs on the extracted parasitics
global_route -start_incremental
set rerouted {}

if {$round == 1} {
  # Clock sinks far from their leaf
  # A register can end up far from the leaf buffer that the tree builder gave
  # it. On the seventh pass one multiplier register sat 81 um from its leaf, and
  # its clock pin's edge read 90 ps at the typical corner against the 60 ps
  # limit. A sink more than 30 um from its leaf moves to the nearest leaf of the
  # same tree, whose arrival the tree builder balanced with the first.
  set leaves {}
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_[0-9]+_(.*)$} [$inst getName] -> tree]} {
      dict lappend leaves $tree $inst
    }
  }
  set moved_sinks 0
  dict for {tree buffers} $leaves {
    foreach buffer $buffers {
      set net [[$buffer findITerm Y] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set place [[$iterm getInst] getLocation]
        if {[distance_um $place [$buffer getLocation]] <= 30.0} continue
        set nearest [lindex [lsort -real -index 0 [lmap other $buffers {
          list [distance_um $place [$other getLocation]] $other
        }]] 0 1]
        if {$nearest eq $buffer} continue
        set leaf_net [[$nearest findITerm Y] getNet]
        $iterm disconnect
        $iterm connect $leaf_net
        dict set rerouted [$net getName] $net
        dict set rerouted [$leaf_net getName] $leaf_net
        incr moved_sinks
      }
    }
  }
  puts "ECO round $round: $moved_sinks clock sinks moved to a nearer leaf"
}

# Slew comes first: on the seventh pass one write-data net from an SDFHx2
# to the banks' buffers reached 356 ps against the 320 ps limit once routed.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets on a new or resized cell lose their wires, so the router joins them again.
set changed 0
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
puts "ECO round $round: $changed new or resized cells, [dict size $rerouted] nets to route again"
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
detailed_route -output_drc $build_dir/${output}_drc.rpt -output_maze $build_dir/${output}_maze.log -verbose 1

set drc_count 0
if {[file exists $build_dir/${output}_drc.rpt]} {
  set channel [open $build_dir/${output}_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "ECO route, round $round: $drc_count violations"
check_antennas -report_file $build_dir/${output}_antenna.rpt

# The database is written ahead of extraction, which drops the router's patches.
write_db $build_dir/$output.odb

# Timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$output.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$output.spef
}

set stage $output
source flow/report.tcl
source flow/record.tcl
