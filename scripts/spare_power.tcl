# Power of the spare field at the typical corner: leakage of every spare and
# the clock pin power of the spare flops, which toggle with the tree
# SPARE_DB names the database, SPARE_SPEF the parasitics (none: placement estimate).

source flow/technology.tcl
source flow/settings.tcl

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
foreach lib [concat $typical_libs $macro_libs] {
  read_liberty $lib
}
set_wire_parasitics
set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {$::env(SPARE_SPEF) eq "none"} {
  estimate_parasitics -placement
} else {
  read_spef $::env(SPARE_SPEF)
}

# Spares by kind
set kinds {flops {} logic {} ties {}}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    dict lappend kinds ties $name
  } elseif {[string match SDF* $master]} {
    dict lappend kinds flops $name
  } else {
    dict lappend kinds logic $name
  }
}
if {![llength [dict get $kinds flops]] || ![llength [dict get $kinds logic]]} {
  puts "SPARE_POWER FAIL no spare flops or logic spares in $::env(SPARE_DB)"
  exit 1
}

# Static inputs
# Every spare pin but a flop's clock sits on a tie net, so it is set still;
# report_power would otherwise give those nets its default activity.
set still [lmap pin [get_pins spare_*/*] {
  expr {[get_property $pin lib_pin_name] eq "CLK" ? [continue] : $pin}
}]
set_power_activity -pins $still -activity 0 -duty 0

# Power by kind
# report_power -instances prints one line per instance: internal, switching,
# leakage and total in watts, then the name.
proc kind_power {names} {
  sta::redirect_string_begin
  report_power -instances [get_cells $names]
  set report [sta::redirect_string_end]
  set sums {0.0 0.0 0.0 0.0}
  set found 0
  foreach line [split $report \n] {
    if {[regexp {^\s*([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+(\S+)\s*$} $line -> internal switching leakage total name]} {
      set sums [lmap sum $sums value [list $internal $switching $leakage $total] {expr {$sum + $value}}]
      incr found
    }
  }
  if {$found != [llength $names]} {
    puts "SPARE_POWER FAIL report_power gave $found lines for [llength $names] instances"
    exit 1
  }
  return $sums
}
set sums {0.0 0.0 0.0 0.0}
dict for {kind names} $kinds {
  if {![llength $names]} continue
  lassign [kind_power $names] internal switching leakage total
  puts [format "  %-6s %4d cells  internal %8.4f uW  leakage %8.4f uW  total %8.4f uW" \
    $kind [llength $names] [expr {$internal * 1e6}] [expr {$leakage * 1e6}] [expr {$total * 1e6}]]
  set sums [lmap sum $sums value [list $internal $switching $leakage $total] {expr {$sum + $value}}]
}
lassign $sums internal switching leakage total
puts [format "SPARE_POWER PASS %d spares, %.4f mW, of it %.4f mW leakage and %.4f mW internal" \
  [expr {[llength [dict get $kinds flops]] + [llength [dict get $kinds logic]] + [llength [dict get $kinds ties]]}] \
  [expr {$total * 1e3}] [expr {$leakage * 1e3}] [expr {$internal * 1e3}]]
