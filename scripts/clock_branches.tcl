# Clock arrival by branch of the clk tree: the ungated registers, each clock
# gate's registers and each SRAM, against the mean over all clk registers
# BRANCHES_DB names the database, BRANCHES_CORNER the corner, BRANCHES_SPEF
# the parasitics (none: placement estimate as in the tree stage).

source flow/technology.tcl
source flow/settings.tcl

read_db $::env(BRANCHES_DB)
set block [ord::get_db_block]
set corner $::env(BRANCHES_CORNER)
set libs [dict get [dict create slow $slow_libs typical $typical_libs fast $fast_libs] $corner]
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
set_wire_parasitics
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_timing_derate
if {$::env(BRANCHES_SPEF) eq "none"} {
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  read_spef $::env(BRANCHES_SPEF)
  set parasitics "extracted"
}

proc arrival {inst pin} {
  return [get_property [sta::find_pin [$inst getName]/$pin] arrival_max_rise]
}

# Branch of a register: the clock gate above it, or the root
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
  error "no root above [$inst getName]"
}

set branches {}
set total 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set branches [$inst getName] [list [arrival $inst clk]]
    continue
  }
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set branch [branch_of $inst]
  if {[string match ring* $branch] || $branch eq "ring_clk"} continue
  set time [arrival $inst CLK]
  dict lappend branches $branch $time
  set total [expr {$total + $time}]
  incr count
}
if {!$count} {
  puts "CLOCK_BRANCHES FAIL no clk registers found"
  exit 1
}
set reference [expr {$total / $count}]

set worst 0.0
foreach branch [lsort [dict keys $branches]] {
  set times [dict get $branches $branch]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set worst [expr {max($worst, abs($mean - $reference))}]
  puts [format "  %-50s %5d sinks  mean %6.1f ps  %+6.1f ps off  spread %5.1f ps" \
    $branch [llength $times] $mean [expr {$mean - $reference}] [expr {$high - $low}]]
}
puts [format "CLOCK_BRANCHES %s %s reference %.1f ps over %d clk registers, largest branch offset %.1f ps (%s)" \
  $corner [dict size $branches] $reference $count $worst $parasitics]
