source flow/technology.tcl
source flow/settings.tcl

set eco_dir $::env(METAL_ECO_DIR)
set_thread_count $::env(THREADS)

read_db $eco_dir/final.odb
define_corners slow typical fast
foreach corner {slow typical fast} libs [list $slow_libs $typical_libs $fast_libs] {
  foreach lib [concat $libs $macro_libs] {
    read_liberty -corner $corner $lib
  }
}

# Extracted parasitics
# The SPEF is read before the SDC, so the port budgets count from the
# registers' extracted clock arrivals, and again after it for the SDC's loads.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/final.spef
foreach corner {slow typical fast} {
  read_spef -corner $corner $eco_dir/final.spef
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
foreach corner {slow typical fast} {
  read_spef -corner $corner $eco_dir/final.spef
}

# Worst path through each changed net, setup and hold at every corner
set channel [open $eco_dir/route_nets.txt]
set nets [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
set table [open $eco_dir/paths.txt w]
puts $table [format "%-56s %-8s %-6s %9s  %s" net corner check slack_ps "start -> end"]
set report [open $eco_dir/paths.rpt w]
close $report
foreach name $nets {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "changed net $name is not in the timing graph"
  }
  foreach corner {slow typical fast} {
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths -through $net -path_delay $delay -corner $corner -group_path_count 1]
      if {![llength $ends]} {
        puts $table [format "%-56s %-8s %-6s %9s  %s" $name $corner $check - "no constrained path"]
        continue
      }
      set end [lindex $ends 0]
      set slack [get_property $end slack]
      puts $table [format "%-56s %-8s %-6s %9.1f  %s -> %s" $name $corner $check $slack \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      sta::redirect_file_append_begin $eco_dir/paths.rpt
      puts "Net $name, $corner, $check"
      report_checks -through $net -path_delay $delay -corner $corner -fields {slew cap fanout} -digits 1
      sta::redirect_file_end
    }
  }
}
close $table
puts [exec cat $eco_dir/paths.txt]
