# Bank read and bank gate enable paths at one corner: the worst paths from the
# macro clock pins into the lane registers, and into and out of the gates' enables.
# PATHS_DB names the database, PATHS_CORNER the corner, PATHS_SPEF the
# parasitics (none: placement estimate as in the tree stage).

source flow/technology.tcl
source flow/settings.tcl

read_db $::env(PATHS_DB)
set block [ord::get_db_block]
set corner $::env(PATHS_CORNER)
set libs [dict get [dict create slow $slow_libs typical $typical_libs fast $fast_libs] $corner]
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
set_wire_parasitics
set ::clock_tree_built 1
if {$::env(PATHS_SPEF) eq "none"} {
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_wire_rc -clock -layer M5
  read_sdc constraints/func.sdc
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  read_spef $::env(PATHS_SPEF)
  read_sdc constraints/func.sdc
  read_spef $::env(PATHS_SPEF)
  set parasitics "extracted"
}

# Macro clock pins and bank gate enables
set macro_clocks {}
set enables {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macro_clocks [get_pins [$inst getName]/clk]
  set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  lappend enables [get_pins [$gate getName]/ENA]
}
if {[llength $macro_clocks] != 20 || [llength $enables] != 20} {
  puts "BANK_PATHS FAIL found [llength $macro_clocks] macros and [llength $enables] gate enables"
  exit 1
}

proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return ""
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

set late_read [worst -path_delay max -from $macro_clocks]
set late_enable [worst -path_delay max -to $enables]
set early_enable [worst -path_delay min -to $enables]
foreach {label found} [list "bank read setup" $late_read "gate enable setup" $late_enable "gate enable hold" $early_enable] {
  if {$found eq ""} {
    puts "BANK_PATHS FAIL no $label path"
    exit 1
  }
  puts [format "BANK_PATHS %s %-17s %+7.1f ps  %s -> %s (%s)" $corner $label {*}$found $parasitics]
}
report_checks -path_delay max -from $macro_clocks -format full_clock_expanded -digits 1
