source flow/technology.tcl
source flow/spare_check.tcl

set eco_dir $::env(METAL_ECO_DIR)
set_thread_count $::env(THREADS)

read_db $eco_dir/route.odb
set block [ord::get_db_block]

# Checks
# No fill is added and no cell is touched here: the rows are full since the
# release, and the route stage has compared every cell with it.
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_antennas -report_file $eco_dir/antenna.rpt

set channel [open $eco_dir/spares_taken.txt]
set taken [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
check_spares $block $taken

# The spares still free, for the next change
set dbu [$block getDbUnitsPerMicron]
set channel [open $eco_dir/spares.csv w]
puts $channel "name,master,x_um,y_um,cluster"
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} continue
  if {[$inst getName] in $taken} continue
  lassign [$inst getLocation] x y
  puts $channel [format "%s,%s,%.3f,%.3f,%s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $cluster]
}
close $channel

# Database, DEF and netlist
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $eco_dir/final.v

# GDS
# Streamed as the release streams it: the .lyt sits beside the DEF, which
# it finds its LEFs from, and the SRAMs stay black boxes.
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $eco_dir/klayout.lyt \
  --lef-files $tech_lef {*}$cell_lefs {*}$macro_lefs --reference-dir $eco_dir
set cell_gds [lmap lef $cell_lefs {
  regsub {^(.*)/lef/(asap7sc7p5t_28_S?L)_1x_(\d+a)\.lef$} $lef {\1/gds/\2_\3.gds}
}]
set ::env(GDS_ALLOW_EMPTY) fakeram.*
exec klayout -zz -rd design_name=zealand_cde -rd in_def=$eco_dir/final.def \
  -rd in_files=[join $cell_gds] -rd seal_file= -rd out_file=$eco_dir/final.gds \
  -rd tech_file=$eco_dir/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py > $eco_dir/stream.log 2>@1

set channel [open $eco_dir/stream.log]
set problems [regexp -all -inline -line {^.*(Cannot|\[ERROR\]).*$} [read $channel]]
close $channel
if {[llength $problems]} {
  error "streaming lost shapes: [lrange $problems 0 4]"
}
puts "GDS: $eco_dir/final.gds"
