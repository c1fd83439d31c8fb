source flow/technology.tcl
source flow/settings.tcl

set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build_dir/place.odb
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
set_wire_parasitics
set_dont_use $repair_dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Registers by clock
# The multipliers' registers are left out: a change there does not close
# with spares, and they would draw clusters away from the control logic.
set registers {}
set ring_registers {}
set multiplier_registers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match DFF* $master]} continue
  if {[string match engine.multiplier* [$inst getName]]} {
    incr multiplier_registers
    continue
  }
  lassign [$inst getLocation] x y
  lappend registers [list $x $y]
  set clock_net [[$inst findITerm CLK] getNet]
  set driver [$clock_net getFirstOutput]
  while {[llength [$clock_net getBTerms]] == 0 && $driver ne "NULL"} {
    set input [expr {[string match ICG* [[[$driver getInst] getMaster] getName]] ? "CLK" : "A"}]
    set clock_net [[[$driver getInst] findITerm $input] getNet]
    set driver [$clock_net getFirstOutput]
  }
  if {[llength [$clock_net getBTerms]] && [[lindex [$clock_net getBTerms] 0] getName] eq "ring_clk"} {
    lappend ring_registers [list $x $y]
  }
}
puts "Spare field: [llength $registers] registers, [llength $ring_registers] on ring_clk, $multiplier_registers in the multipliers left out"

# Keep-outs
# The mouth of each SRAM pin channel takes the bank gate and its tap at the
# tree stage, and the spectrum banks' centroid the clock root buffer. Spares
# stay clear of both, and of the channels themselves.
set keepouts {}
set root_x 0.0
set root_y 0.0
set spectrum 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro [$inst getBBox]
  set pin [[$inst findITerm clk] getBBox]
  set mouth_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set mouth_y [expr {[$macro yMin] == [$core yMin] ? [$macro yMax] : [$macro yMin]}]
  lappend keepouts [list [um $mouth_x] [um $mouth_y] 12.0]
  if {[string match engine.store.* [$inst getName]]} {
    set root_x [expr {$root_x + [um [expr {([$macro xMin] + [$macro xMax]) / 2}]]}]
    set root_y [expr {$root_y + [um [expr {([$macro yMin] + [$macro yMax]) / 2}]]}]
    incr spectrum
  }
}
lappend keepouts [list [expr {$root_x / $spectrum}] [expr {$root_y / $spectrum}] 10.0]

proc kept_out {x y} {
  foreach keepout $::keepouts {
    lassign $keepout keep_x keep_y radius
    if {abs($x - $keep_x) + abs($y - $keep_y) < $radius} {
      return 1
    }
  }
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[um [$box yMin]] - 2.0 <= $y && $y <= [um [$box yMax]] + 2.0 &&
        [um [$box xMin]] - 12.0 <= $x && $x <= [um [$box xMax]] + 12.0} {
      return 1
    }
  }
  return 0
}

# Clusters
# The core is cut into squares of about 36 um, and every square that holds at
# least 40 registers gets one cluster for each 250 of them. A square's
# registers are split into that many groups of equal count along x, and each
# group's cluster goes to its centroid, or to the member register nearest the
# centroid that lies clear of the keep-outs.
set pitch 36.0
set per_cluster 250
set columns [expr {int(ceil([um [$core dx]] / $pitch))}]
set rows [expr {int(ceil([um [$core dy]] / $pitch))}]
set width [expr {[um [$core dx]] / $columns}]
set height [expr {[um [$core dy]] / $rows}]
set centres {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set members {}
    foreach place $registers {
      set x [expr {[um [lindex $place 0]] - [um [$core xMin]]}]
      set y [expr {[um [lindex $place 1]] - [um [$core yMin]]}]
      if {min($columns - 1, int($x / $width)) == $column && min($rows - 1, int($y / $height)) == $row} {
        lappend members [list [um [lindex $place 0]] [um [lindex $place 1]]]
      }
    }
    if {[llength $members] < 40} continue
    set count [expr {int(ceil(double([llength $members]) / $per_cluster))}]
    set members [lsort -real -index 0 $members]
    for {set group 0} {$group < $count} {incr group} {
      set first [expr {$group * [llength $members] / $count}]
      set last [expr {($group + 1) * [llength $members] / $count - 1}]
      set group_members [lrange $members $first $last]
      set sum_x 0.0
      set sum_y 0.0
      foreach member $group_members {
        set sum_x [expr {$sum_x + [lindex $member 0]}]
        set sum_y [expr {$sum_y + [lindex $member 1]}]
      }
      set x [expr {$sum_x / [llength $group_members]}]
      set y [expr {$sum_y / [llength $group_members]}]
      if {[kept_out $x $y]} {
        set best ""
        foreach member $group_members {
          lassign $member member_x member_y
          if {[kept_out $member_x $member_y]} continue
          set span [expr {abs($member_x - $x) + abs($member_y - $y)}]
          if {$best eq "" || $span < $best} {
            set best $span
            set chosen $member
          }
        }
        if {$best eq ""} {
          puts [format "Spare field: square (%d, %d) group %d has %d registers, all in keep-outs" \
            $column $row $group [llength $group_members]]
          continue
        }
        lassign $chosen x y
      }
      lappend centres [list $x $y [llength $group_members]]
    }
  }
}

# The two clusters nearest the ring_clk registers' centroid also hold the
# ring domain's spare flops.
set ring_x 0.0
set ring_y 0.0
foreach place $ring_registers {
  set ring_x [expr {$ring_x + [um [lindex $place 0]]}]
  set ring_y [expr {$ring_y + [um [lindex $place 1]]}]
}
set ring_x [expr {$ring_x / [llength $ring_registers]}]
set ring_y [expr {$ring_y / [llength $ring_registers]}]
set by_ring [lsort -real -index 0 [lmap centre $centres {
  list [expr {abs([lindex $centre 0] - $ring_x) + abs([lindex $centre 1] - $ring_y)}] $centre
}]]
set ring_clusters [lmap item [lrange $by_ring 0 1] { lindex $item 1 }]

# Cells of one cluster
set kit_cells {
  SDFHx1 2 INVx1 2 BUFx2 3 NAND2x1 2 NOR2x1 2 AND2x2 2 OR2x2 2 XOR2x2 1
  AO21x1 2 OA21x2 2 AO22x1 1
}
set ring_cells {SDFHx1ring 4}
set tie_low_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie_high_master [$db findMaster TIEHIx1_ASAP7_75t_L]
set clock_nets [dict create clk [[$block findBTerm clk] getNet] ring_clk [[$block findBTerm ring_clk] getNet]]

# Only the spares move while they are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

set spares {}
set index 0
foreach centre [lsort -real -index 0 $centres] {
  incr index
  lassign $centre x y
  set cluster [format %02d $index]
  set cells $kit_cells
  if {$centre in $ring_clusters} {
    lappend cells {*}$ring_cells
  }

  set tie_low [odb::dbInst_create $block $tie_low_master spare_${cluster}_tie_low]
  set tie_high [odb::dbInst_create $block $tie_high_master spare_${cluster}_tie_high]
  set low_net [odb::dbNet_create $block spare_${cluster}_low]
  [$tie_low findITerm L] connect $low_net
  set members [list $tie_low $tie_high]

  foreach {function count} $cells {
    set clock clk
    set cell $function
    if {$function eq "SDFHx1ring"} {
      set clock ring_clk
      set cell SDFHx1
    }
    set master [$db findMaster ${cell}_ASAP7_75t_L]
    for {set n 1} {$n <= $count} {incr n} {
      set inst [odb::dbInst_create $block $master spare_${cluster}_${function}_$n]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        if {[$mterm getName] eq "CLK"} {
          $iterm connect [dict get $clock_nets $clock]
        } else {
          $iterm connect $low_net
        }
      }
      lappend members $inst
    }
  }

  foreach inst $members {
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
  }
  dict set spares $cluster [list $x $y $members]
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Spares are held where they are: FIRM keeps every later legalization off
# them, and dont_touch keeps repair from sizing, buffering or removing the
# gates. The flops stay touchable, since the tree builder must connect their
# clock pins.
set record {}
set spare_area 0.0
dict for {cluster entry} $spares {
  lassign $entry x y members
  set names {}
  foreach inst $members {
    $inst setPlacementStatus FIRM
    set master [$inst getMaster]
    if {![string match SDFH* [$master getName]]} {
      $inst setDoNotTouch 1
    }
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    lappend names [$inst getName] [$master getName]
  }
  [$block findNet spare_${cluster}_low] setDoNotTouch 1
  odb::dbStringProperty_create $block spare_cluster_$cluster [list [dbu $x] [dbu $y] $names]
  lappend record $cluster
}
odb::dbStringProperty_create $block spare_clusters [join $record]

check_placement -verbose

# Report
set functions {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  regexp {^spare_[0-9]+_(.*?)(_[0-9]+)?$} [$inst getName] -> function
  dict incr functions $function
}
set report [open $build_dir/spares.txt w]
puts $report "# Generated by flow/spares.tcl from $build_dir/place.odb"
puts $report "# cluster x_um y_um registers_in_group ring_flops"
foreach centre [lsort -real -index 0 $centres] cluster [dict keys $spares] {
  puts $report [format "cluster %s %.1f %.1f %d %d" $cluster {*}$centre [expr {$centre in $ring_clusters ? 4 : 0}]]
}
dict for {function count} $functions {
  puts $report "function $function $count"
}

# Reach: the farthest register from the nearest cluster, and the farthest
# ring_clk register from the nearest cluster with ring flops
proc reach {places centres} {
  set farthest 0.0
  foreach place $places {
    set x [um [lindex $place 0]]
    set y [um [lindex $place 1]]
    set nearest [tcl::mathfunc::min {*}[lmap centre $centres {
      expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}
    }]]
    set farthest [expr {max($farthest, $nearest)}]
  }
  return $farthest
}
puts $report [format "reach_um %.1f" [reach $registers $centres]]
puts $report [format "ring_reach_um %.1f" [reach $ring_registers $ring_clusters]]
close $report
puts [exec cat $build_dir/spares.txt]
puts [format "Spare field: %d clusters, %d cells, %.1f um2" [dict size $spares] \
  [tcl::mathfunc::round [::tcl::mathop::+ {*}[dict values $functions]]] $spare_area]

source flow/spare_check.tcl
check_spares $block {}

write_db $build_dir/spares.odb
