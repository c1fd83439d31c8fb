source flow/technology.tcl
source flow/settings.tcl

set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build_dir/cts.odb
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner fast $lib
}
set_wire_parasitics
set_dont_use $repair_dont_use
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Grid via stacks
# Each stack from an M2 rail to an M5 strap leaves a pad on M3 of 90 x 34 nm,
# across the tracks. Its 34 nm edges are short edges to the kit, which wants
# 25 nm from them to a long edge (M3.S.2), but the router keeps 18 nm, so on
# the thirteenth pass 2,611 signal wires passed a pad 21 nm away. Each pad
# gets a cover of the same net, 38 nm tall, so that all its edges are long
# and 18 nm is the kit's spacing too. The router then keeps its wires clear
# of the covers.
proc pad_covers {block} {
  set m3 [[[$block getDataBase] getTech] findLayer M3]
  set covers 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set pads [dict create]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [set via [$sbox getBlockVia]] eq "NULL"} continue
        lassign [$sbox getViaXY] x y
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ne "M3"} continue
          set edges [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          if {[dict exists $pads "$x $y"]} {
            lassign [dict get $pads "$x $y"] x1 y1 x2 y2
            lassign $edges a1 b1 a2 b2
            set edges [list [expr {min($x1, $a1)}] [expr {min($y1, $b1)}] \
              [expr {max($x2, $a2)}] [expr {max($y2, $b2)}]]
          }
          dict set pads "$x $y" $edges
        }
      }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    dict for {place edges} $pads {
      lassign $edges x1 y1 x2 y2
      if {$y2 - $y1 > 36 || $x2 - $x1 <= $y2 - $y1} continue
      set middle [expr {($y1 + $y2) / 2}]
      odb::dbSBox_create $swire $m3 $x1 [expr {$middle - 19}] $x2 [expr {$middle + 19}] NONE
      incr covers
    }
  }
  puts "Grid via stacks: $covers M3 pads covered to 38 nm"
  if {$covers == 0} {
    error "no M3 pad of the grid's via stacks found"
  }
}
pad_covers $block

# Layers
# M8 and M9 carry only power. Clock nets that drive no register, the trunk
# and the upper tree, go on M6 and M7 alone: given M4 to M7, the router ran
# the trunk on M4 and M5, where it took 60 ps.
set trunk_layers {M6 M7}
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]

# M2 loses half its tracks to the followpins and the cells' pin access, so
# the router is told so up front.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2

# Branch rule off for the router
# With the SRAM branches' double spacing the router spent 58 extra rounds on
# overflow at their ends, then dropped the rule on two of them (GRT-0273),
# and its detours sent datapath nets over the north macro row, where repair
# put buffers that legalization could not place (DPL-0036). The branches are
# routed here without the rule and get it back with their new guides, so
# only the detailed router applies it.
set branch_rules {}
foreach net [$block getNets] {
  if {[string match clock_branch_* [$net getName]]} {
    dict set branch_rules $net [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}

# Global route
# Any overflow left stops the stage here, before hours of detailed routing.
if {[catch {global_route -congestion_iterations 100 -congestion_report_file $build_dir/congestion.rpt -verbose} message]} {
  puts "Global route: $message"
  error "global routing left overflow, see $build_dir/congestion.rpt"
}
set overflow 0

# Repair on routed parasitics
estimate_parasitics -global_routing
# The margins cover the step from the router's estimate to extraction: the
# third pass met slew here and then left 47 pins up to 67 ps over the 320 ps
# limit, 4 ps of setup and 1.5 ps of hold on the routed parasitics.
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -repair_tns 100 -setup_margin 5
repair_timing -hold -hold_margin 15

# Shift-mode hold (flow/shift_hold.tcl): the scan paths that only shift
# mode times, with the scan ports' budgets counted as sign-off counts them.
source flow/shift_hold.tcl
shift_paths_free
shift_port_hold "global route, before repair"
repair_timing -hold -hold_margin 15
shift_port_hold "global route, after repair"
shift_paths_held
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair.rpt
estimate_parasitics -global_routing

# Second hold round
# The first round's buffers move other nets' routes. On the seventh pass the
# hold slack at the SRAM address and data pins went from +15 ps before the
# incremental route to -9.2 ps after it, so hold is repaired once more on the
# new routes.
global_route -start_incremental
repair_timing -hold -hold_margin 15
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_hold.rpt
estimate_parasitics -global_routing
check_placement

# SRAM branches on M6 and M7
# The router counts a net into a clock gate as a leaf and gives it the signal
# layers, so on the tenth pass some branches ran mostly on M4 and M5. Each
# branch's guides are replaced by a via stack at both pins, M6 across from
# the tap and M7 along to the bank gate. The guides inside the pins' own
# cells stay, for the router's pin access. The M6 and M7 runs are three
# cells wide, because a pair of grid straps covers a whole cell (0.67 um of
# M6 every 5.4 um, 1.28 um of M7 every 10.8 um), and the router left a
# one-cell guide for M4 where it met one.
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]

proc gcell_span {coords index} {
  set low [lindex $coords $index]
  set high [expr {$index + 1 < [llength $coords] ? [lindex $coords [expr {$index + 1}]] : ""}]
  return [list $low $high]
}

proc gcell_box {x_low x_high y_low y_high} {
  lassign [gcell_span $::grid_x $x_low] left -
  lassign [gcell_span $::grid_x $x_high] - right
  lassign [gcell_span $::grid_y $y_low] bottom -
  lassign [gcell_span $::grid_y $y_high] - top
  if {$right eq ""} { set right [$::die xMax] }
  if {$top eq ""} { set top [$::die yMax] }
  return [odb::new_Rect $left $bottom $right $top]
}

proc pin_gcell {iterm} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [list [lsearch -sorted -integer -bisect $::grid_x $x] [lsearch -sorted -integer -bisect $::grid_y $y]]
}

dict for {net rule} $branch_rules {
  if {$rule eq "NULL"} {
    error "[$net getName] has no branch rule from the tree stage"
  }
  $net setNonDefaultRule $rule
}

set stack_layers [lmap name {M2 M3 M4 M5 M6 M7} { $tech findLayer $name }]
set branches 0
foreach net [$block getNets] {
  if {![string match clock_branch_* [$net getName]]} continue
  set ends {}
  foreach iterm [$net getITerms] {
    lappend ends [pin_gcell $iterm]
  }
  if {[llength $ends] != 2} {
    error "[$net getName] has [llength $ends] pins, not a tap and a bank gate"
  }
  lassign [pin_gcell [$net getFirstOutput]] tap_x tap_y
  foreach end $ends {
    if {$end ne [list $tap_x $tap_y]} {
      lassign $end gate_x gate_y
    }
  }
  if {![info exists gate_x]} {
    lassign [lindex $ends 1] gate_x gate_y
  }

  set kept {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    foreach end $ends {
      set cell [gcell_box {*}[lindex $end 0] {*}[lindex $end 0] {*}[lindex $end 1] {*}[lindex $end 1]]
      if {[$box xMin] < [$cell xMax] && [$cell xMin] < [$box xMax] && [$box yMin] < [$cell yMax] && [$cell yMin] < [$box yMax]} {
        lappend kept [list [$guide getLayer] [$guide getViaLayer] [odb::new_Rect \
          [expr {max([$box xMin], [$cell xMin])}] [expr {max([$box yMin], [$cell yMin])}] \
          [expr {min([$box xMax], [$cell xMax])}] [expr {min([$box yMax], [$cell yMax])}]]]
        break
      }
    }
  }
  $net clearGuides
  foreach guide $kept {
    odb::dbGuide_create $net {*}$guide 0
  }
  foreach end $ends {
    lassign $end x y
    set cell [gcell_box $x $x $y $y]
    foreach lower [lrange $stack_layers 0 end-1] upper [lrange $stack_layers 1 end] {
      odb::dbGuide_create $net $lower $upper $cell 0
    }
    odb::dbGuide_create $net [lindex $stack_layers end] [lindex $stack_layers end] $cell 0
  }
  set m6 [lindex $stack_layers 4]
  set m7 [lindex $stack_layers 5]
  set west [expr {max(0, min($tap_x, $gate_x) - 1)}]
  set east [expr {min([llength $grid_x] - 1, max($tap_x, $gate_x) + 1)}]
  set south [expr {max(0, min($tap_y, $gate_y) - 1)}]
  set north [expr {min([llength $grid_y] - 1, max($tap_y, $gate_y) + 1)}]
  set row_low [expr {max(0, $tap_y - 1)}]
  set row_high [expr {min([llength $grid_y] - 1, $tap_y + 1)}]
  set column_low [expr {max(0, $gate_x - 1)}]
  set column_high [expr {min([llength $grid_x] - 1, $gate_x + 1)}]
  odb::dbGuide_create $net $m6 $m6 [gcell_box $west $east $row_low $row_high] 0
  odb::dbGuide_create $net $m6 $m7 [gcell_box $column_low $column_high $row_low $row_high] 0
  odb::dbGuide_create $net $m7 $m7 [gcell_box $column_low $column_high $south $north] 0
  unset gate_x gate_y
  incr branches
}
puts "SRAM branches guided on M6 and M7: $branches"
if {$branches != 20} {
  error "expected 20 SRAM clock branches, found $branches"
}

# Antennas
# The ASAP7 technology LEF has no antenna rules and the kit no diode, so there
# is nothing to repair. The check is run to show that.
check_antennas -report_file $build_dir/global_route_antenna.rpt

write_db $build_dir/global_route.odb

set stage global_route
source flow/report.tcl
source flow/record.tcl

# Judgement before detailed routing
# ROUTE_WNS_LIMIT (ps) is the worst setup slack that may go on to detailed
# routing. A pass that must reach the layout whatever its timing sets it low.
set limit [expr {[info exists ::env(ROUTE_WNS_LIMIT)] ? $::env(ROUTE_WNS_LIMIT) : -50}]
if {[dict get $figures wns_ps] < $limit} {
  error "setup slack [dict get $figures wns_ps] ps at global route is below ROUTE_WNS_LIMIT $limit ps"
}
