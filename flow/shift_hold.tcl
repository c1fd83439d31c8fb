# Shift-mode hold in a repair session
#
# Sign-off times scan shift as a mode of its own (constraints/shift.sdc). A
# repair session holds one SDC, the functional one, which keeps scan_en,
# test_mode and the scan inputs at 0, so the paths that only shift times, a
# scan input to the first flop of its chain, flop to flop along a chain, the
# last flop to its scan output and the reset bypass, get no hold repair from
# it. shift_paths_free frees them for a hold repair, and shift_paths_held
# puts the functional case analysis back.
#
# Scan ports
# Sign-off counts a scan port's budget from the register nearest the mean
# clock arrival at that corner alone. A session of two corners can only take
# one register for both (at_mean_arrival picks the one nearest both means),
# and its fast-corner arrival can lie tens of ps from sign-off's. Each scan
# port's minimum budget therefore counts from the fast corner's register, with
# the offset that keeps every corner at or before sign-off's arrival for an
# input, and at or after sign-off's requirement for an output:
#   input  -min = min over corners of (t(register of the corner) - t(anchor))
#   output -min = -max over corners of the same difference
# Only minimum budgets are set: shift's maximum budgets are for a 10 ns clock,
# and the session's clock is the functional one.

# {pin {corner latency_s}} of the registers' rising clock pins, the corners'
# means, as the sign-off helper sourced by the SDC measures them.
proc shift_register_latencies {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    error "shift hold: no propagated clock arrival for $clock"
  }
  set rising {}
  dict for {pin corners} $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $times $name]} {
      dict set rising $pin [dict get $times $name]
    }
  }
  if {![dict size $rising]} {
    error "shift hold: no register takes $clock upright"
  }
  return [list $rising $means]
}

# The minimum-budget offsets for inputs and outputs, in ps, and the anchor pin.
proc shift_port_offsets {clock anchor_corner} {
  lassign [shift_register_latencies $clock] rising means
  set nearest {}
  dict for {corner mean} $means {
    set ranked {}
    dict for {pin corners} $rising {
      lappend ranked [list [expr {abs([dict get $corners $corner] - $mean)}] [sta::get_full_name $pin] $pin]
    }
    dict set nearest $corner [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
  }
  if {![dict exists $nearest $anchor_corner]} {
    error "shift hold: no corner $anchor_corner among [dict keys $means]"
  }
  set anchor [dict get $nearest $anchor_corner]
  set offsets {}
  dict for {corner pin} $nearest {
    lappend offsets [expr {[dict get $rising $pin $corner] - [dict get $rising $anchor $corner]}]
    puts [format "Shift hold: %s at %s counts from %s, %.1f ps from the anchor %s" $clock $corner \
      [sta::get_full_name $pin] [expr {1e12 * [lindex $offsets end]}] [sta::get_full_name $anchor]]
  }
  set early [sta::time_sta_ui [tcl::mathfunc::min {*}$offsets]]
  set late [sta::time_sta_ui [tcl::mathfunc::max {*}$offsets]]
  return [list $anchor $early $late]
}

proc shift_paths_free {} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis [get_ports {scan_in[*]}]
  # Chains 0 to 6 shift on clk and chain 7 on ring_clk, as in shift.sdc.
  foreach {clock chains} {clk {0 1 2 3 4 5 6} ring_clk {7}} {
    lassign [shift_port_offsets $clock fast] anchor early late
    set inputs [get_ports [lmap chain $chains { string cat "scan_in\[$chain\]" }]]
    set outputs [get_ports [lmap chain $chains { string cat "scan_out\[$chain\]" }]]
    if {[llength $inputs] != [llength $chains] || [llength $outputs] != [llength $chains]} {
      error "shift hold: the scan ports of chains $chains are not all in the netlist"
    }
    set_input_delay -clock $clock -reference_pin $anchor -min $early $inputs
    set_output_delay -clock $clock -reference_pin $anchor -min [expr {-$late}] $outputs
    puts [format "Shift hold: %s scan ports, input minimum %.1f ps, output minimum %.1f ps" \
      $clock $early [expr {-$late}]]
  }
}

proc shift_paths_held {} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports {scan_in[*]}]
}

# The worst hold slack over the scan ports' paths, in ps, printed and returned.
# Each search's paths are read before the next search, which frees them.
proc shift_port_hold {label} {
  set slacks {}
  foreach {side ports} [list -from [get_ports {scan_in[*]}] -to [get_ports {scan_out[*]}]] {
    foreach path [find_timing_paths -path_delay min $side $ports -group_path_count 1] {
      lappend slacks [expr {1e12 * [$path slack]}]
    }
  }
  if {![llength $slacks]} {
    error "shift hold: no timed path from a scan input or to a scan output"
  }
  set worst [tcl::mathfunc::min {*}$slacks]
  puts [format "Shift hold, %s: worst scan port path %.1f ps" $label $worst]
  return $worst
}
