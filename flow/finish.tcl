source flow/technology.tcl
source flow/settings.tcl

set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build_dir/eco.odb

set block [ord::get_db_block]

# Fill
# Decap and filler went in ahead of the router. Any gap left since is closed
# with filler, which has nothing but its rails, so every row is full and every
# well continuous.
filler_placement -prefix FILL_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Spare field, and its list for metal-only changes
source flow/spare_check.tcl
check_spares $block {}
set dbu [$block getDbUnitsPerMicron]
set channel [open $build_dir/spares.csv w]
puts $channel "name,master,x_um,y_um,cluster"
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} continue
  lassign [$inst getLocation] x y
  puts $channel [format "%s,%s,%.3f,%.3f,%s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $cluster]
}
close $channel

# Final database, DEF and netlist
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build_dir/final.v

# GDS
# KLayout reads the DEF with the cells as LEF outlines and fills them from the
# kit's cell GDS, so the cells stay instances. The .lyt names its LEFs relative
# to the DEF's folder, and a LEF that it can't find costs the vias with only a
# warning, so it is written next to the DEF. The SRAMs have no GDS and stay
# black boxes.
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $build_dir/klayout.lyt \
  --lef-files $tech_lef {*}$cell_lefs {*}$macro_lefs --reference-dir $build_dir
set cell_gds [lmap lef $cell_lefs {
  regsub {^(.*)/lef/(asap7sc7p5t_28_S?L)_1x_(\d+a)\.lef$} $lef {\1/gds/\2_\3.gds}
}]
set ::env(GDS_ALLOW_EMPTY) fakeram.*
exec klayout -zz -rd design_name=zealand_cde -rd in_def=$build_dir/final.def \
  -rd in_files=[join $cell_gds] -rd seal_file= -rd out_file=$build_dir/final.gds \
  -rd tech_file=$build_dir/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py > $build_dir/stream.log 2>@1

# KLayout only warns where it misses a via's layers or a cell's layout.
set channel [open $build_dir/stream.log]
set problems [regexp -all -inline -line {^.*(Cannot|\[ERROR\]).*$} [read $channel]]
close $channel
if {[llength $problems]} {
  error "streaming lost shapes: [lrange $problems 0 4]"
}
puts "GDS: $build_dir/final.gds"
