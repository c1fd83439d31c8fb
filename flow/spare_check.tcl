# Spare check: every spare present, unsized, FIRM within 10 um of its
# cluster, inputs on its cluster's tie-low net, no load on its output, and
# the flops clocked from their own domain. Spares named in $used were taken
# by a metal-only change and are checked for presence, size and place only.
proc spare_clock_port {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob -- [[$inst getMaster] getName] {
      ICG* { set net [[$inst findITerm CLK] getNet] }
      BUF* - HB* { set net [[$inst findITerm A] getNet] }
      default { return "" }
    }
  }
  if {$net eq "NULL"} {
    return ""
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc check_spares {block used} {
  set dbu [$block getDbUnitsPerMicron]
  set faults {}
  set clusters [odb::dbStringProperty_find $block spare_clusters]
  if {$clusters eq "NULL"} {
    error "spare check: the database holds no spare field"
  }
  set count 0
  foreach cluster [$clusters getValue] {
    lassign [[odb::dbStringProperty_find $block spare_cluster_$cluster] getValue] centre_x centre_y members
    set low_net [$block findNet spare_${cluster}_low]
    if {$low_net eq "NULL"} {
      lappend faults "cluster $cluster has no tie-low net"
    }
    foreach {name master} $members {
      incr count
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend faults "$name is missing"
        continue
      }
      if {[[$inst getMaster] getName] ne $master} {
        lappend faults "$name is [[$inst getMaster] getName], not $master"
      }
      lassign [$inst getLocation] x y
      set span [expr {double(abs($x - $centre_x) + abs($y - $centre_y)) / $dbu}]
      if {$span > 10.0 || [$inst getPlacementStatus] ne "FIRM"} {
        lappend faults [format "%s is %s %.1f um from cluster %s" $name [$inst getPlacementStatus] $span $cluster]
      }
      if {$name in $used} continue

      set flop [string match SDFH* $master]
      if {!$flop && ![$inst isDoNotTouch]} {
        lappend faults "$name is not dont_touch"
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$mterm getName]
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "OUTPUT"} {
          if {[string match *_tie_low $name]} {
            if {$net ne $low_net} {
              lappend faults "$name does not drive its cluster's tie-low net"
            }
          } elseif {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
            lappend faults "$name/$pin has a load on [$net getName]"
          }
        } elseif {$flop && $pin eq "CLK"} {
          set domain [expr {[string match *SDFHx1ring* $name] ? "ring_clk" : "clk"}]
          if {[spare_clock_port $net] ne $domain} {
            lappend faults "$name/CLK is not clocked from $domain"
          }
        } elseif {$net ne $low_net} {
          lappend faults "$name/$pin is not tied to its cluster's tie-low cell"
        }
      }
    }
    if {$low_net ne "NULL"} {
      foreach iterm [$low_net getITerms] {
        if {![string match spare_${cluster}_* [[$iterm getInst] getName]]} {
          lappend faults "tie-low net of cluster $cluster reaches [[$iterm getInst] getName]"
        }
      }
      if {[$low_net getBTermCount]} {
        lappend faults "tie-low net of cluster $cluster reaches a port"
      }
    }
  }
  foreach fault $faults {
    puts "Spare check: $fault"
  }
  puts [format "Spare check: %d clusters, %d spares, %d taken by a change, %d faults" \
    [llength [$clusters getValue]] $count [llength $used] [llength $faults]]
  if {[llength $faults]} {
    error "spare check failed with [llength $faults] faults"
  }
}
