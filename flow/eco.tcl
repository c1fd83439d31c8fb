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

# Parasitics before the SDC
# The SDC's port budgets count from the register whose clock arrival is
# nearest the mean when the SDC is read. Read before the SPEF, as on the
# eighth pass, that register was chosen on estimated wires: the stage then
# read hold +5.1 ps where the sign-off run, which reads its SPEF first, read
# +0.5 ps at FF on smp_data[119]. The SPEF is read again for the SDC's loads.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$input.spef
}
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

# Clock sinks far from their leaf
# The tree stage moves sinks more than 25 um from their leaf, so this count
# must be zero, and the build stops if it is not.
# On the seventh pass, before that limit, one multiplier register sat 81 um
# from its leaf and its clock edge read 90 ps at the typical corner.
set far_sinks 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]] && ![string match clock_stray_leaf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set far [distance_um [[$iterm getInst] getLocation] [$inst getLocation]]
    if {$far > 30.0} {
      incr far_sinks
      puts [format "ECO round %d: clock sink %s %.1f um from its leaf %s" $round \
        [[$iterm getInst] getName] $far [$inst getName]]
    }
  }
}
puts "ECO round $round: $far_sinks clock sinks more than 30 um from their leaf"
if {$far_sinks > 0} {
  error "ECO round $round: $far_sinks clock sinks lie more than 30 um from their leaf; the tree stage should have moved them (their clock pins break the 60 ps slew limit at TT)"
}

# Bank gates
source flow/bank_gates.tcl
check_bank_gates $block 50.0
source flow/spare_check.tcl
check_spares $block {}

# Slew comes first: on the seventh pass one write-data net from an SDFHx2
# to the banks' buffers reached 356 ps against the 320 ps limit once routed.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5
# Shift-mode paths (flow/shift_hold.tcl), at the same margins. repair_design
# leaves a net alone while the case analysis holds it constant, so the nets
# from the scan input buffers to the first flops of their chains, over 200 um
# long, are repaired for slew only here: on the fifteenth pass's first ECO
# the SI pin of chain 0's first flop read 406 ps at SS, against 320. The
# first round only: in the second, on the same pass, this repair_design
# stopped with RSZ-0074 on a slew buffer's net that the first round had
# added (no global route tree to its 16 loads). The sign-off electrical
# check judges the slew on the final database.
source flow/shift_hold.tcl
shift_paths_free
if {$round == 1} {
  repair_design -slew_margin 10 -cap_margin 10
}
shift_port_hold "ECO round $round, before repair"
repair_timing -hold -hold_margin 5
shift_port_hold "ECO round $round, after repair"
shift_paths_held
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
# A pin beside a new or moved cell can lose its access points although its own
# net was not touched, and the router then stops (DRT-1231 on the twelfth
# pass, a scan flop's SE pin). The wires of each named pin's net are removed
# too and the route runs again, three times at most.
set trunk_layers {M6 M7}
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
set route_command [list detailed_route -output_drc $build_dir/${output}_drc.rpt \
  -output_maze $build_dir/${output}_maze.log -verbose 1]
set route_tries 0
while {[catch {tee -file $build_dir/${output}_route.log $route_command} message]} {
  incr route_tries
  set channel [open $build_dir/${output}_route.log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
  close $channel
  if {$route_tries > 3 || $pins eq {}} {
    error $message
  }

  foreach {line pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $pin]]
    }
    if {$iterm eq "NULL"} {
      error "ECO route: no pin $pin in the block"
    }
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "ECO route, round $round: wires of [$net getName] removed for $pin without access"
  }
}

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
