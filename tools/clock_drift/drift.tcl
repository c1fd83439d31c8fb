# SRAM clock branch arrivals at SS, derates off

source flow/technology.tcl
source flow/settings.tcl

proc fail {message} {
  puts "CLOCK_DRIFT FAIL $message"
  exit 1
}

# Inputs
foreach name {DRIFT_DATABASE DRIFT_SPEF DRIFT_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database $::env(DRIFT_DATABASE)
set spef $::env(DRIFT_SPEF)
set output $::env(DRIFT_OUTPUT)
set estimate_spef [expr {[info exists ::env(DRIFT_ESTIMATE_SPEF)] ? $::env(DRIFT_ESTIMATE_SPEF) : ""}]
set clock_rc [expr {[info exists ::env(DRIFT_CLOCK_RC)] ? $::env(DRIFT_CLOCK_RC) : ""}]
if {![file isfile $database]} {
  fail "no database $database"
}
if {$spef ne "none" && ![file isfile $spef]} {
  fail "no parasitics $spef"
}
if {$spef ne "none" && ($estimate_spef ne "" || $clock_rc ne "")} {
  fail "DRIFT_ESTIMATE_SPEF and DRIFT_CLOCK_RC apply to the placement estimate only (SPEF none)"
}

# Design and timing
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
set_wire_parasitics
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_timing_derate

# Parasitics
if {$spef eq "none"} {
  if {$clock_rc eq ""} {
    set clock_rc "-layer M5"
  }
  puts "CLOCK_DRIFT clock wire rc $clock_rc"
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_wire_rc -clock {*}$clock_rc
  if {$estimate_spef ne ""} {
    estimate_parasitics -placement -spef_file $estimate_spef
  } else {
    estimate_parasitics -placement
  }
} else {
  read_spef $spef
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc arrival {iterm} {
  return [get_property [sta::find_pin [pin_name $iterm]] arrival_max_rise]
}

proc slew {iterm} {
  return [get_property [sta::find_pin [pin_name $iterm]] slew_max_rise]
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc distance {first second} {
  return [um [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]]
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# Net capacitance as STA sees it
proc net_caps {net} {
  sta::redirect_string_begin
  report_net -digits 3 [$net getName]
  set text [sta::redirect_string_end]
  if {![regexp {Pin capacitance: ([0-9.]+)(-([0-9.]+))?} $text -> pin_low - pin_high] ||
      ![regexp {Wire capacitance: ([0-9.]+)(-([0-9.]+))?} $text -> wire_low - wire_high]} {
    fail "no capacitance reported for [$net getName]"
  }
  if {$pin_high eq ""} {
    set pin_high $pin_low
  }
  if {$wire_high eq ""} {
    set wire_high $wire_low
  }
  return [list $pin_high $wire_high]
}

# Routed wire length and vias by layer
# Each length is the long side of a wire rectangle, so it includes the end extensions.
proc routed {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return "unrouted"
  }
  set lengths {}
  set via_count 0
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        incr via_count
        continue
      }
      set layer [[$path_shape cget -layer] getName]
      set span [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
      if {![dict exists $lengths $layer]} {
        dict set lengths $layer 0.0
      }
      dict set lengths $layer [expr {[dict get $lengths $layer] + [um $span]}]
    }
  }
  set total 0.0
  set text {}
  foreach layer [lsort [dict keys $lengths]] {
    set total [expr {$total + [dict get $lengths $layer]}]
    lappend text [format "%s %.1f" $layer [dict get $lengths $layer]]
  }
  return [format "total %.1f um: %s; %d vias" $total [join $text ", "] $via_count]
}

# Clock gate or root above a register
proc branch_of {inst} {
  set current $inst
  set pin CLK
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [[$current findITerm $pin] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set current [$driver getInst]
    if {[string match ICG* [[$current getMaster] getName]]} {
      return [$current getName]
    }
    set pin A
  }
  fail "no root above [$inst getName]"
}

# Register mean and branch means
set branches {}
set total 0.0
set count 0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
    continue
  }
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set branch [branch_of $inst]
  if {[string match ring* $branch]} continue
  set time [arrival $clock_pin]
  dict lappend branches $branch $time
  set total [expr {$total + $time}]
  incr count
}
if {!$count} {
  fail "no clk registers in $database"
}
if {![llength $srams]} {
  fail "no SRAM in $database"
}
set reference [expr {$total / $count}]
set report {}
lappend report [format "REFERENCE %.2f %d" $reference $count]
foreach branch [lsort [dict keys $branches]] {
  set times [dict get $branches $branch]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lappend report [format "BRANCH %s %d %.2f %+.2f" $branch [llength $times] $mean [expr {$mean - $reference}]]
}

# Branch pieces of each SRAM
foreach sram $srams {
  set name [$sram getName]
  set clock_pin [$sram findITerm clk]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    fail "no clock net on $name"
  }
  set sram_net [$clock_pin getNet]
  set driver_out [$sram_net getFirstOutput]
  if {$driver_out eq "NULL"} {
    fail "no clock branch on $name ([$sram_net getName] has no driver)"
  }
  set driver [$driver_out getInst]
  set driver_in [clock_input $driver]
  if {$driver_in eq "NULL" || [$driver_in getNet] eq "NULL"} {
    fail "no clock branch on $name ([$driver getName] has no clock input)"
  }
  set branch_net [$driver_in getNet]
  set tap_out [$branch_net getFirstOutput]
  if {$tap_out eq "NULL"} {
    fail "no clock branch on $name ([$branch_net getName] has no driver)"
  }
  set tap [$tap_out getInst]
  set tap_in [$tap findITerm A]
  if {$tap_in eq "NULL" || [$tap_in getNet] eq "NULL"} {
    fail "no clock branch on $name ([$tap getName] is not a buffer on the tree)"
  }
  set tree_net [$tap_in getNet]
  set tree_out [$tree_net getFirstOutput]
  if {$tree_out eq "NULL"} {
    fail "no clock branch on $name ([$tree_net getName] has no driver)"
  }
  set tree_driver [$tree_out getInst]

  set points [list $tree_out $tap_in $tap_out $driver_in $driver_out $clock_pin]
  set places [concat [$tree_driver getLocation] [$tap getLocation] [$driver getLocation] [centre $clock_pin]]
  lappend report "SRAM $name [$sram getId]"
  lappend report "  CELLS [$tree_driver getName] [$tap getName] [$driver getName] [[$driver getMaster] getName]"
  lappend report "  NETS [$tree_net getName] [$branch_net getName] [$sram_net getName]"
  lappend report "  ARRIVAL [lmap point $points { format %.2f [arrival $point] }]"
  lappend report "  SLEW [lmap point $points { format %.2f [slew $point] }]"
  lappend report [format "  PLACE tree_driver %.2f %.2f tap %.2f %.2f driver %.2f %.2f pin %.2f %.2f" \
    {*}[lmap value $places { um $value }]]
  lappend report [format "  SPAN tree_to_tap %.1f tap_to_driver %.1f driver_to_pin %.1f" \
    [distance [$tree_driver getLocation] [$tap getLocation]] \
    [distance [$tap getLocation] [$driver getLocation]] \
    [distance [$driver getLocation] [centre $clock_pin]]]
  foreach net [list $tree_net $branch_net $sram_net] kind {tree branch sram} {
    lassign [net_caps $net] pin_cap wire_cap
    set fanout [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    lappend report [format "  NET %s %s fanout %d pin_cap %.2f wire_cap %.2f routed %s" \
      $kind [$net getName] $fanout $pin_cap $wire_cap [routed $net]]
  }
}

set channel [open $output w]
puts $channel [join $report \n]
close $channel
puts [format "CLOCK_DRIFT done %s: %d clk registers, mean %.1f ps, %d SRAMs" $output $count $reference [llength $srams]]
