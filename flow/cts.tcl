source flow/technology.tcl
source flow/settings.tcl

set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build_dir/stitch.odb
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
read_sdc constraints/func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The platform's clock wire of 51 ohm/um overstates a tree that runs on M5 and
# above. The trunk is wider still, so its estimate here stays pessimistic.
set_wire_rc -clock -layer M5

# Tree cells
# SLVT buffers take about 15% off each level of the tree, for a few hundred
# cells against the SLVT share.
set tree_buffer BUFx12_ASAP7_75t_SL
set buffer_master [$db findMaster $tree_buffer]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]

proc place_new {master name x y} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Places an instance on the row site nearest (x, y), clear of the fixed taps,
# and holds it there while the other cells are legalized around it.
proc place_firm {inst x y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} continue
    set pitch [[$row getSite] getWidth]
    lassign [$row getOrigin] row_x row_y
    set x [expr {$row_x + round(double($x - $row_x) / $pitch) * $pitch}]
    $inst setOrient [$row getOrient]
    set width [[$inst getMaster] getWidth]
    foreach other [$::block getInsts] {
      set other_box [$other getBBox]
      if {[$other getPlacementStatus] ne "FIRM" && ![$other isFixed]} continue
      if {[$other_box yMin] != $row_y || [$other_box xMax] <= $x || [$other_box xMin] >= $x + $width} continue
      set x [expr {$row_x + int(ceil(double([$other_box xMax] - $row_x) / $pitch)) * $pitch}]
    }
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    return
  }
  error "no row at ([um $x], [um $y]) for [$inst getName]"
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc new_clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc move_loads {from to} {
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $to
  }
}

# Clock gates
# The RTL wrapper instantiates the smallest gate. Most registers sit behind a
# gate, and ICGx1 took 130 ps to drive the root of a 650-register subtree, so
# every gate is upsized before the tree is built. The slowest gated branch,
# hung straight at the root, sets the whole tree's insertion delay. ICGx8DC in
# SLVT takes 32 ps at the slow corner into 30 fF with a 42 ps edge, against
# 65 ps and 92 ps for ICGx4 in LVT, for 19 cells against the SLVT share.
set gate_master [$db findMaster ICGx8DC_ASAP7_75t_SL]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    lappend gates $inst
  }
}

# SRAM clock pins
# The tree builder would give the macros a tree of their own, clocked well
# before the registers, so they are kept from it and hung on the register
# tree afterwards like the gates. Each macro is clocked by a bank gate of its
# own, which takes the place of a driver and gets no tree below it.
set srams {}
set bank_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set bank_gate [[[$inst findITerm clk] getNet] getFirstOutput]
  if {$bank_gate eq "NULL" || [lsearch -exact $gates [$bank_gate getInst]] < 0 ||
      [[[[$bank_gate getInst] findITerm CLK] getNet] getName] ne "clk" ||
      [llength [[[$inst findITerm clk] getNet] getITerms]] != 2} {
    error "[$inst getName] is not clocked by a bank gate of its own on clk"
  }
  set bank_gate [$bank_gate getInst]
  dict set bank_gates $bank_gate $inst
  lappend srams $inst
  set gates [lsearch -all -inline -exact -not $gates $bank_gate]
}
if {[llength $srams] != 20} {
  error "expected 20 SRAMs, found [llength $srams]"
}

# Trunk
# The clock pin sits below the first score bank, so the corner buffer stands in
# the first row above that bank. From there the trunk runs north on M7 and east
# on M6 to the root buffer at the centroid of the sixteen spectrum banks. The
# root buffer is held there, since the datapath around the centroid is full
# and legalizing moved it 31 um away.
set spectrum_banks [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match engine.store.* [$inst getName]]} continue
  set inst
}]
if {[llength $spectrum_banks] != 16} {
  error "expected 16 spectrum banks, found [llength $spectrum_banks]"
}
set root_x 0
set root_y 0
foreach bank $spectrum_banks {
  set box [$bank getBBox]
  set root_x [expr {$root_x + ([$box xMin] + [$box xMax]) / 32}]
  set root_y [expr {$root_y + ([$box yMin] + [$box yMax]) / 32}]
}

set clock_net [[$block findBTerm clk] getNet]
set pin_x [[[$block findBTerm clk] getBBox] xMin]
set corner_y [$core yMin]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMin] <= $pin_x && $pin_x <= [$box xMax] && [$box yMin] == [$core yMin]} {
    set corner_y [expr {[$box yMax] + $dbu}]
  }
}
set corner_buffer [place_new $trunk_master clk_corner_buffer [expr {max($pin_x, [$core xMin] + $dbu)}] $corner_y]
set trunk_net [new_clock_net clk_trunk]
set root_buffer [place_new $trunk_master clk_root_buffer $root_x $root_y]
place_firm $root_buffer $root_x $root_y
set root_net [new_clock_net clk_root]
move_loads $clock_net $root_net
[$corner_buffer findITerm A] connect $clock_net
[$corner_buffer findITerm Y] connect $trunk_net
[$root_buffer findITerm A] connect $trunk_net
[$root_buffer findITerm Y] connect $root_net

# ring_clk has its root buffer just inside the north edge below its pin.
set ring_net [[$block findBTerm ring_clk] getNet]
set ring_x [[[$block findBTerm ring_clk] getBBox] xMin]
set ring_y [expr {[$core yMax] - 3 * [$buffer_master getHeight]}]
set ring_buffer [place_new $buffer_master ring_clk_root_buffer $ring_x $ring_y]
set ring_root_net [new_clock_net ring_clk_root]
move_loads $ring_net $ring_root_net
[$ring_buffer findITerm A] connect $ring_net
[$ring_buffer findITerm Y] connect $ring_root_net
detailed_placement

puts [format "Clock trunk: corner buffer at (%.2f, %.2f) um, root at (%.2f, %.2f) um" \
  {*}[lmap value [concat [$corner_buffer getLocation] [$root_buffer getLocation]] { um $value }]]

# Where a sink's driver starts: beside a gate, and for an SRAM at the mouth of
# its pin channel, where it stays, since the SRAM's 25 fF clock pin at the end
# of a long wire cost up to 120 ps.
proc sink_place {sink} {
  if {![[$sink getMaster] isBlock]} {
    return [$sink getLocation]
  }
  set box [[$sink findITerm clk] getBBox]
  set macro [$sink getBBox]
  set core [$::block getCoreArea]
  if {[$macro yMin] == [$core yMin]} {
    set y [expr {[$macro yMax] + $::dbu}]
  } else {
    set y [expr {[$macro yMin] - $::dbu - [$::buffer_master getHeight]}]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] $y]
}

# Trees
# The tree builder gets one tree under each root and one under each register
# gate. Each register gate gets a driver buffer of its own, and the drivers
# wait on a net that the tree builder leaves alone until they are hung on the
# register tree. An SRAM's bank gate stays at its channel and takes its edge
# from a tap buffer that is hung like a gate's driver. On the seventh pass the
# long wires from tree nets straight to the SRAM drivers loaded those nets,
# slowed every register below them and gave the drivers edges of up to 200 ps.
set domains [dict create clk $root_net ring_clk $ring_root_net]
set feeds {}
set drivers {}
set tree_nets {}
dict for {clock net} $domains {
  set waiting [new_clock_net ${clock}_waiting]
  set feed [place_new $buffer_master ${clock}_feed {*}[[[$net getFirstOutput] getInst] getLocation]]
  [$feed findITerm A] connect $net
  [$feed findITerm Y] connect $waiting
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if {![$iterm isInputSignal] || [[$sink getMaster] getName] ne [$gate_master getName]} continue
    if {[dict exists $bank_gates $sink]} {
      set sram [dict get $bank_gates $sink]
      lassign [sink_place $sram] x y
      $sink setLocation [expr {$x - [$gate_master getWidth] / 2}] $y
      set tap [place_new $buffer_master clock_tap_[$sram getId] {*}[sink_place $sram]]
      set branch_net [new_clock_net clock_branch_[$sram getId]]
      $iterm disconnect
      $iterm connect $branch_net
      [$tap findITerm Y] connect $branch_net
      [$tap findITerm A] connect $waiting
      dict set drivers $clock $sram $tap
      continue
    }
    set driver [place_new $buffer_master clock_driver_[$sink getId] {*}[sink_place $sink]]
    set sink_net [new_clock_net clock_driven_[$sink getId]]
    $iterm disconnect
    $iterm connect $sink_net
    [$driver findITerm Y] connect $sink_net
    [$driver findITerm A] connect $waiting
    dict set drivers $clock $sink $driver
  }
  dict set feeds $clock $feed
  lappend tree_nets [$net getName]
}
foreach gate $gates {
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
detailed_placement
estimate_parasitics -placement
# Sinks are clustered 20 at most within 40 um. Left to choose, the tree
# builder took diameters of 50 um and clusters by buffer load, and one
# register sat 81 um from its leaf buffer. Each level now splits the sinks
# where they lie. With the default balance ratio, leaves at the west end of
# the peak search hung on a buffer 130 um east of them, with 120 ps edges.
clock_tree_synthesis -clk_nets [join $tree_nets] -buf_list $tree_buffer -root_buf $tree_buffer \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 -balance_levels \
  -clustering_unbalance_ratio 1.0 -apply_ndr none -dont_use_dummy_load

set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# Arrival at a pin in ps, the latest over the corners
proc arrival {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

# The buffered nets below a net, each with the arrival at its driver. The
# drivers of gates and SRAMs and the feed of the waiting net are no part of
# the register tree.
proc tree_below {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    dict set found $net [arrival [$net getFirstOutput]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] &&
          ![string match clock_driver_* [$inst getName]] && ![string match clock_tap_* [$inst getName]] &&
          ![string match *_feed [$inst getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc register_arrivals {net} {
  set sum 0.0
  set count 0
  dict for {tree_net time} [tree_below $net] {
    foreach iterm [$tree_net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set sum [expr {$sum + [arrival $iterm]}]
        incr count
      }
    }
  }
  return [list $sum $count]
}

proc mean_register_arrival {net} {
  lassign [register_arrivals $net] sum count
  return [expr {$sum / $count}]
}

proc distance {a b} {
  return [um [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]
}

# Registers on upper tree nets
# The tree builder leaves a few registers on nets that also drive buffers,
# where they are clocked a whole level early (262 ps against a mean of 306 ps
# in the peak search's tree on a trial of this stage). Each goes to the
# nearest leaf of its own tree.
set tree_roots [list $root_net $ring_root_net]
foreach gate $gates {
  lappend tree_roots [[$gate findITerm GCLK] getNet]
}
set early_registers 0
foreach tree_root $tree_roots {
  set leaves {}
  set mixed {}
  foreach net [dict keys [tree_below $tree_root]] {
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [string match clock_driver_* [$inst getName]] ||
          [string match clock_tap_* [$inst getName]]} continue
      if {[string match BUF* [[$inst getMaster] getName]]} {
        incr buffers
      } else {
        lappend registers $iterm
      }
    }
    if {!$buffers} {
      lappend leaves $net
    } elseif {[llength $registers]} {
      lappend mixed {*}$registers
    }
  }
  if {![llength $leaves]} continue
  foreach iterm $mixed {
    set place [[$iterm getInst] getLocation]
    set nearest [lindex [lsort -real -index 0 [lmap leaf $leaves {
      list [distance $place [[[$leaf getFirstOutput] getInst] getLocation]] $leaf
    }]] 0 1]
    $iterm disconnect
    $iterm connect $nearest
    incr early_registers
  }
}
puts "Clock tree registers moved from upper nets to a leaf: $early_registers"

# Far sinks and leaf places
# The tree builder does not hold every cluster to its diameter: on the eighth
# pass one peak search leaf served registers over 83 um in x, and two of them,
# 65 um from the leaf, had 68 ps clock edges at the typical corner against the
# 60 ps limit. A sink more than 25 um from its leaf goes to the nearest leaf of
# its own tree, sinks that still have none within 25 um get a leaf of their
# own, and each leaf then moves to the centre of its sinks.
set far_sinks 0
set stray_leaves 0
foreach tree_root $tree_roots {
  set leaves {}
  foreach net [dict keys [tree_below $tree_root]] {
    set buffered 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] &&
          ![string match clock_driver_* [[$iterm getInst] getName]] &&
          ![string match clock_tap_* [[$iterm getInst] getName]]} {
        set buffered 1
      }
    }
    if {!$buffered} {
      lappend leaves $net
    }
  }
  foreach leaf $leaves {
    set leaf_place [[[$leaf getFirstOutput] getInst] getLocation]
    foreach iterm [$leaf getITerms] {
      if {![$iterm isInputSignal]} continue
      set place [[$iterm getInst] getLocation]
      if {[distance $place $leaf_place] <= 25.0} continue
      set nearest [lindex [lsort -real -index 0 [lmap other $leaves {
        list [distance $place [[[$other getFirstOutput] getInst] getLocation]] $other
      }]] 0 1]
      if {$nearest eq $leaf} continue
      $iterm disconnect
      $iterm connect $nearest
      incr far_sinks
    }
  }
  # One new leaf for each group within 25 um, fed from the old leaf's input net
  set strays {}
  foreach leaf $leaves {
    set leaf_place [[[$leaf getFirstOutput] getInst] getLocation]
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal] && [distance [[$iterm getInst] getLocation] $leaf_place] > 25.0} {
        lappend strays [list $iterm $leaf]
      }
    }
  }
  while {[llength $strays]} {
    lassign [lindex $strays 0] first old_leaf
    set first_place [[$first getInst] getLocation]
    set group {}
    set rest {}
    foreach stray $strays {
      if {[lindex $stray 1] eq $old_leaf && [distance [[[lindex $stray 0] getInst] getLocation] $first_place] <= 25.0} {
        lappend group [lindex $stray 0]
      } else {
        lappend rest $stray
      }
    }
    set strays $rest
    incr stray_leaves
    set feed [[[[$old_leaf getFirstOutput] getInst] findITerm A] getNet]
    set buffer [place_new $buffer_master clock_stray_leaf_$stray_leaves {*}[[$first getInst] getLocation]]
    set stray_net [new_clock_net clock_stray_$stray_leaves]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $stray_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $stray_net
    }
    lappend leaves $stray_net
  }
  foreach leaf $leaves {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$leaf getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      set x [expr {$x + $sink_x}]
      set y [expr {$y + $sink_y}]
      incr count
    }
    if {$count} {
      [[$leaf getFirstOutput] getInst] setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
    }
  }
}
detailed_placement
estimate_parasitics -placement
puts "Clock tree sinks moved to a nearer leaf: $far_sinks, leaves added for the rest: $stray_leaves"

# Gates and SRAMs on the register tree
# A gated register is clocked through the gate's driver, the gate and the
# gate's own tree, an SRAM through its tap and its driver. That delay is
# measured in every round, and each gate's driver or SRAM's tap goes to the
# tree net that lands its sink closest to a common target: the later of the
# ungated registers' mean and the slowest branch hung at the root. The driver
# or tap moves next to the net's driver, so the net itself only gains one
# buffer input, and takes the wire to the gate or to the SRAM's driver,
# counted at 0.3 ps/um. A sink within 8 ps of the target stays, and the
# rounds stop when all do.
proc sink_arrival {sink} {
  if {[[$sink getMaster] isBlock]} {
    return [arrival [$sink findITerm clk]]
  }
  return [mean_register_arrival [[$sink findITerm GCLK] getNet]]
}

# The slowest gated branch hung at the root sets the whole tree's target. A
# driver may also hang on the trunk itself, beside the corner buffer, which
# saves the root buffer and the top of the register tree. On the seventh pass
# the multiplier gate (1,504 registers) took the trunk, and the target fell
# from 374 to 341 ps.
#
# The SRAM branch wires are routed on M6 and M7 with double spacing, so each
# SRAM's delay from its tap is taken with M6 wires in place of the M5
# estimate. On the ninth and tenth passes the M5 estimate put the branches up
# to 6 ps early against extraction. The SRAMs aim at the mean of the ungated
# registers, less the 5 ps by which extraction speeds the registers below a
# tree net more than the net itself. The gated registers stay out of that
# mean because their gates move every round, and in the first round they
# still wait on the feed net, 150 ps late.
set sram_lead 5.0
set sram_tolerance 5.0

# Each SRAM's correction is the change in delay from its tap's input to its
# bank gate's clock pin, tap and branch wire only, and its slope is the M6
# branch wire's delay per um of length, twice the delay over the length for
# a wire whose delay grows with the square of its length. The score banks'
# branches run 130 to 180 um, where the tree stage's flat 0.3 ps/um missed
# by up to 30 ps a move.
proc branch_corrections {drivers} {
  set measured {}
  foreach layer {M6 M5} {
    set_wire_rc -clock -layer $layer
    estimate_parasitics -placement
    dict for {sink driver} $drivers {
      if {![[$sink getMaster] isBlock]} continue
      set gate_clock [[[[$sink findITerm clk] getNet] getFirstOutput] getInst]
      set gate_pin [$gate_clock findITerm CLK]
      dict lappend measured $sink [expr {[arrival $gate_pin] - [arrival [$driver findITerm A]]}] \
        [expr {[arrival $gate_pin] - [arrival [$driver findITerm Y]]}]
    }
  }
  set corrections {}
  dict for {sink values} $measured {
    lassign $values tap_m6 wire_m6 tap_m5 wire_m5
    set driver [dict get $drivers $sink]
    set length [expr {max(1.0, [distance [$driver getLocation] [sink_place $sink]])}]
    dict set corrections $sink [list [expr {$tap_m6 - $tap_m5}] [expr {max(0.3, 2.0 * $wire_m6 / $length)}]]
  }
  return $corrections
}

proc hang_sinks {clock root_net drivers round} {
  set corrections [branch_corrections $drivers]
  set nets [tree_below $root_net]
  set heads [concat [list $root_net] [dict get $::taps $clock]]
  foreach tap [dict get $::taps $clock] {
    dict set nets $tap [arrival [$tap getFirstOutput]]
  }
  lassign [register_arrivals $root_net] sum count
  set registers [expr {$sum / $count}]
  dict for {sink driver} $drivers {
    if {[[$sink getMaster] isBlock]} continue
    lassign [register_arrivals [[$sink findITerm GCLK] getNet]] gated_sum gated_count
    set sum [expr {$sum + $gated_sum}]
    incr count $gated_count
  }
  set all_registers [expr {$sum / $count}]
  set delays {}
  set target $registers
  dict for {sink driver} $drivers {
    set delay [expr {[sink_arrival $sink] - [arrival [$driver findITerm A]]}]
    if {[dict exists $corrections $sink]} {
      set delay [expr {$delay + [lindex [dict get $corrections $sink] 0]}]
      dict set delays $sink $delay
      continue
    }
    dict set delays $sink $delay
    set reach [distance [$driver getLocation] [sink_place $sink]]
    set earliest ""
    foreach head $heads {
      set head_place [[[$head getFirstOutput] getInst] getLocation]
      set at_head [expr {[dict get $nets $head] + $delay + 0.3 * ([distance $head_place [sink_place $sink]] - $reach)}]
      if {$earliest eq "" || $at_head < $earliest} {
        set earliest $at_head
      }
    }
    set target [expr {max($target, $earliest)}]
  }
  set sram_aim [expr {$registers - $::sram_lead}]
  set worst 0.0
  dict for {sink delay} $delays {
    set driver [dict get $drivers $sink]
    set input [$driver findITerm A]
    set aim $target
    set tolerance 8.0
    if {[[$sink getMaster] isBlock]} {
      set aim $sram_aim
      set tolerance $::sram_tolerance
    }
    set now [expr {[arrival $input] + $delay - $aim}]
    set worst [expr {max($worst, abs($now))}]
    if {$round > 1 && abs($now) <= $tolerance} continue
    set reach [distance [$driver getLocation] [sink_place $sink]]
    set slope [expr {[dict exists $corrections $sink] ? [lindex [dict get $corrections $sink] 1] : 0.3}]
    set best ""
    dict for {net time} $nets {
      set place [[[$net getFirstOutput] getInst] getLocation]
      set span [distance $place [sink_place $sink]]
      set off [expr {$time + $delay + $slope * ($span - $reach) - $aim}]
      set cost [expr {abs($off) + 0.05 * $span}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
        set best_place $place
        set best_off $off
      }
    }
    puts [format "Clock sink %s: %+.1f ps off, to %s, %+.1f ps expected" \
      [$sink getName] $now [$best getName] $best_off]
    $input disconnect
    $input connect $best
    $driver setLocation {*}$best_place
  }
  puts [format "Clock sinks %s, round %d: registers at %.1f ps (%.1f ps with the gated ones), target %.1f ps, SRAM aim %.1f ps, gates and SRAMs up to %.1f ps off" \
    $clock $round $registers $all_registers $target $sram_aim $worst]
  return [list [expr {$target - $registers}] $worst]
}

set taps [dict create clk [list $trunk_net] ring_clk {}]
dict for {clock root_net} $domains {
  set feed [dict get $feeds $clock]
  set clock_drivers [dict get $drivers $clock]
  for {set round 1} {$round <= 6} {incr round} {
    lassign [hang_sinks $clock $root_net $clock_drivers $round] early worst
    if {$feed ne ""} {
      set waiting [[$feed findITerm Y] getNet]
      odb::dbInst_destroy $feed
      odb::dbNet_destroy $waiting
      set feed ""
    }
    detailed_placement
    estimate_parasitics -placement

    # Ungated registers that come out early are delayed as a group: a chain of
    # tree buffers goes in between the root and the top of their tree. The
    # first round's delays were measured on the waiting net, so the chain waits
    # for the second, and the later rounds only hang the sinks again.
    set stages [expr {$round == 2 || $round == 3 ? int($early / 25.0) : 0}]
    if {$stages > 0} {
      set root [[$root_net getFirstOutput] getInst]
      lassign [$root getLocation] x y
      set tops [lmap iterm [$root_net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] ||
            [string match clock_driver_* [$inst getName]] || [string match clock_tap_* [$inst getName]]} continue
        set inst
      }]
      set net $root_net
      for {set stage 1} {$stage <= $stages} {incr stage} {
        set delay [place_new $buffer_master ${clock}_delay_buffer_${round}_$stage $x $y]
        [$delay findITerm A] connect $net
        set net [new_clock_net ${clock}_delay_${round}_$stage]
        [$delay findITerm Y] connect $net
      }
      foreach top $tops {
        set pin [$top findITerm A]
        $pin disconnect
        $pin connect $net
      }
      detailed_placement
      estimate_parasitics -placement
    } elseif {$worst < 8.0 && $round > 1} {
      break
    }
  }
}

# Insertion delay and skew over register and SRAM clock pins
source flow/clock_report.tcl
report_tree "before repair"

# Repair
# scan_en is freed for the repairs, as in placement. The paths into the SI
# pins are timed for hold with it held at 0 as well.
unset_case_analysis [get_ports scan_en]
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement
estimate_parasitics -placement
report_tree "after repair"

# Trunk rule
# Double width is 64 nm, which the kit forbids on M6 and M7: their widths come
# from a table (32, 160, 288 nm) and the deck flags every even multiple of
# 32 nm. The trunk takes 160 nm with double spacing. The rule goes on after the
# repairs, because repair_timing can stop with ODB-0445 on a net that has one.
# The short stub from the pin to the corner buffer keeps the plain width of
# the 32 nm pin: a wide wire would meet the pin in an L, which breaks M7's
# rectangles-only rule.
create_ndr -name clock_trunk -width {M6 0.160 M7 0.160} -spacing {M6 0.064 M7 0.064}
assign_ndr -ndr clock_trunk -net [$trunk_net getName]

# SRAM branch rule
# Each SRAM's branch is one long unbuffered wire from its tap to its bank
# gate. Routed at plain spacing beside the other branches from the same tree
# buffer, it gained most of its capacitance as coupling (12.9 of 15.8 fF on
# bank 8's 60.8 um on the ninth pass). Double spacing on M6 and M7 takes about
# half of that away, and the global route stage keeps the branches on those
# layers.
create_ndr -name clock_branch -width {M6 0.032 M7 0.032} -spacing {M6 0.064 M7 0.064}
foreach net [$block getNets] {
  if {[string match clock_branch_* [$net getName]]} {
    assign_ndr -ndr clock_branch -net [$net getName]
  }
}

# Bank gates after the repairs
source flow/bank_gates.tcl
check_bank_gates $block 50.0
source flow/spare_check.tcl
check_spares $block {}

# Far sinks after the repairs
# The ECO stage stops the build on a sink more than 30 um from its leaf; the
# same count here stops it before routing.
set far_after 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]] && ![string match clock_stray_leaf_* [$inst getName]]} continue
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set far [distance [[$iterm getInst] getLocation] [$inst getLocation]]
    if {$far > 30.0} {
      incr far_after
      puts [format "Clock tree sink %s %.1f um from its leaf %s" [[$iterm getInst] getName] $far [$inst getName]]
    }
  }
}
puts "Clock tree sinks more than 30 um from their leaf: $far_after"
if {$far_after > 0} {
  error "$far_after clock sinks lie more than 30 um from their leaf after the tree stage"
}

write_db $build_dir/cts.odb

set stage cts
source flow/report.tcl
source flow/record.tcl
