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

# Shift-mode hold at the scan inputs. Functional mode holds them at 0, so for
# this repair they are freed with the shift budget's minimum delay, and
# scan_en is freed so that the SI pins are timed.
unset_case_analysis [get_ports {scan_in[*]}]
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -clock ring_clk -min 0 [get_ports {scan_in[7]}]
repair_timing -hold -hold_margin 15
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]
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
