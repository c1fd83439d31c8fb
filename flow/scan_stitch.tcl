source flow/technology.tcl
source flow/settings.tcl

set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build_dir/spares.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops by clock
# The chains are stitched before the timer is loaded, because repair_design
# crashed on a timing graph built ahead of the odb edits. Each flop's clock is
# therefore traced back through buffers, inverters and clock gates to its port.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    set master [[$driver getInst] getMaster]
    switch -glob -- [$master getName] {
      ICG* { set input CLK }
      BUF* - HB* { set input A }
      INV* { set input A; incr inversions }
      default { error "[$inst getName] is clocked through [$master getName]" }
    }
    set net [[[$driver getInst] findITerm $input] getNet]
  }
  if {$inversions % 2} {
    error "[$inst getName] is clocked on the falling edge"
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set domain_of {}
set unplanned {}
# Spare flops stay off the chains.
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set clock [clock_port $inst]
  if {![dict exists $scan_chains $clock]} {
    lappend unplanned [$inst getName]
  }
  dict set domain_of [$inst getName] $clock
}
if {[llength $unplanned]} {
  error "[llength $unplanned] scan flops on no planned clock: [lrange $unplanned 0 9]"
}

# Synchronizers
# The first stage of a synchronizer, or of a reset synchronizer's retiming
# pair, may feed nothing but its second stage, so
# a chain passes from the first stage straight into the second, whose scan
# input takes the first stage's output net.
set second_of {}
dict for {name clock} $domain_of {
  if {[regexp {^(.*)\.(stage|retime)1_reg$} $name -> prefix kind]} {
    set second $prefix.${kind}2_reg
    if {![dict exists $domain_of $second] || [dict get $domain_of $second] ne $clock} {
      error "synchronizer $prefix has no second stage on $clock"
    }
    dict set second_of $name $second
  }
}
set followers [dict values $second_of]

proc center {name} {
  set box [[$::block findInst $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
set position {}
dict for {name clock} $domain_of {
  dict set position $name [center $name]
}

# A unit is one flop, or a synchronizer's two stages, which stay together.
proc unit_of {name} {
  if {[dict exists $::second_of $name]} {
    return [list $name [dict get $::second_of $name]]
  }
  return [list $name]
}

# Serpentine order
# Columns about 5 um wide, south from the north end of the first column and
# back north in the next, so an even count of columns ends a chain near the
# north edge, where the scan ports are.
set column_width 5.0
proc serpentine {units} {
  set placed [lmap unit $units { list {*}[dict get $::position [lindex $unit 0]] $unit }]
  set xs [lmap item $placed { lindex $item 0 }]
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set columns [expr {max(2, 2 * int(round(($east - $west) / $::column_width / 2.0)))}]
  set pitch [expr {max(1e-3, ($east - $west) / $columns)}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set members [lmap item $placed {
      set index [expr {min($columns - 1, int(([lindex $item 0] - $west) / $pitch))}]
      if {$index != $column} continue
      set item
    }]
    set direction [expr {$column % 2 ? "-increasing" : "-decreasing"}]
    foreach item [lsort -real $direction -index 1 $members] {
      lappend order {*}[lindex $item 2]
    }
  }
  return $order
}

# Chain plan
# The clk flops are cut into strips from west to east with equal flop counts,
# one chain each. The ring_clk flops form the last chain.
set chain_flops {}
set chain_index 0
foreach {clock chains} $scan_chains {
  set units {}
  set total 0
  dict for {name flop_clock} $domain_of {
    if {$flop_clock ne $clock || $name in $followers} continue
    lappend units [unit_of $name]
    incr total [llength [unit_of $name]]
  }
  set units [lmap item [lsort -real -index 0 [lmap unit $units {
    list [lindex [dict get $position [lindex $unit 0]] 0] $unit
  }]] { lindex $item 1 }]
  set taken 0
  for {set strip 0} {$strip < $chains} {incr strip} {
    set goal [expr {round(double($total) * ($strip + 1) / $chains)}]
    set strip_units {}
    while {$taken < $goal && [llength $units]} {
      set unit [lindex $units 0]
      set units [lrange $units 1 end]
      lappend strip_units $unit
      incr taken [llength $unit]
    }
    dict set chain_flops $chain_index [serpentine $strip_units]
    dict set chain_clock $chain_index $clock
    incr chain_index
  }
}

# Stitching
set buffer_master [$db findMaster [lindex [split $driver_cell] 0]]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set core [$block getCoreArea]

proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

set tie_cells {}
dict for {chain flops} $chain_flops {
  # Input buffer at the port
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_box [$port getBBox]
  set x [expr {min(max([$port_box xMin], [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max([$port_box yMin], [$core yMin]), [$core yMax] - 2 * $dbu)}]
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$port getNet]
  set previous [odb::dbNet_create $block scan_chain_${chain}_in]
  [$buffer findITerm Y] connect $previous

  foreach name $flops {
    set flop [$block findInst $name]
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $flop QN scan_chain_${chain}_[$flop getId]]
  }

  # Output gate at the port: the scan output stays low unless scan_en is high,
  # as the RTL has it, so it is quiet in functional mode.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_box [$port getBBox]
  set x [expr {min(max([$port_box xMin], [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max([$port_box yMin], [$core yMin]), [$core yMax] - 2 * $dbu)}]
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable_net
  set previous [odb::dbNet_create $block scan_chain_${chain}_out]
  [$gate findITerm Y] connect $previous

  # Output buffer at the port, which the netlist ties low until now
  set driver [[$port getNet] getFirstOutput]
  if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isCore]} {
    error "scan_out\[$chain\] has no driving cell"
  }
  set driver_cell_inst [$driver getInst]
  if {[[$driver_cell_inst getMaster] getName] eq [$buffer_master getName]} {
    set input [$driver_cell_inst findITerm A]
    set tie [[$input getNet] getFirstOutput]
    $input disconnect
    $input connect $previous
  } else {
    set tie $driver
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    $buffer setLocation [[$driver_cell_inst getBBox] xMin] [[$driver_cell_inst getBBox] yMin]
    $buffer setPlacementStatus PLACED
    $driver disconnect
    [$buffer findITerm Y] connect [$port getNet]
    [$buffer findITerm A] connect $previous
  }
  if {$tie ne "NULL"} {
    lappend tie_cells [$tie getInst]
  }
}

# Tie cells that now drive nothing
foreach tie [lsort -unique $tie_cells] {
  set net [[$tie findITerm [lindex $tie_low_cell 1]] getNet]
  if {$net ne "NULL" && [$net getITermCount] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    odb::dbInst_destroy $tie
  }
}
set ground [$block findNet VSS]
foreach iterm [$ground getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    error "[[$iterm getInst] getName] is left out of every chain"
  }
}

# Chain lengths
set lengths {}
dict for {chain flops} $chain_flops {
  if {[dict get $chain_clock $chain] eq "clk"} {
    lappend lengths [llength $flops]
  }
}
set spread [expr {double([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / [tcl::mathfunc::max {*}$lengths]}]
if {$spread > 0.05} {
  error [format "clk chains differ by %.1f%% in length" [expr {100 * $spread}]]
}

# Chain file for the shift simulation
# Every SDFH has only QN, so each flop inverts the data that it passes on, and
# a chain of n flops inverts n times between scan_in and scan_out.
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# Generated by flow/scan_stitch.tcl from $build_dir/spares.odb"
puts $chain_file "# chain clock scan_in scan_out flops inversions, then the flops from scan_in to scan_out"
dict for {chain flops} $chain_flops {
  puts $chain_file [format "chain %d %s scan_in\[%d\] scan_out\[%d\] %d %d" $chain \
    [dict get $chain_clock $chain] $chain $chain [llength $flops] [llength $flops]]
  foreach name $flops {
    puts $chain_file "  [string map {\\ {}} $name]"
  }
}
close $chain_file

# Wire lengths of the scan paths, by half perimeter
dict for {chain flops} $chain_flops {
  set length 0.0
  set points [list [center scan_in_buffer_$chain]]
  foreach name $flops {
    lappend points [dict get $position $name]
  }
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }
  puts [format "Scan chain %d on %s: %d flops, %d inversions, %.0f um" $chain \
    [dict get $chain_clock $chain] [llength $flops] [llength $flops] $length]
}

# Port wires and the new loads
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
set_wire_parasitics
set_dont_use $repair_dont_use
read_sdc constraints/func.sdc
estimate_parasitics -placement

# repair_design passes over nets held constant, so the mode pins lose their
# case analysis while their fanout trees are built.
unset_case_analysis [get_ports {scan_en test_mode}]

# Every port that switches gets a buffer of its own, so the outside drive and
# load never sit on inner logic. The scan ports are wired only from here on.
buffer_ports -inputs -outputs

# The margins cover the growth from placement estimates to routed parasitics,
# which left high-fanout repair buffers up to 20 ps over the slew limit.
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/stitch.odb

set stage stitch
source flow/report.tcl
source flow/record.tcl
