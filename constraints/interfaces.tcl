# Uncertainty, derates and interface budgets, common to both modes

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its delays take twice the derate at every corner.
set sram_banks [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *]
set_timing_derate -early -cell_delay 0.90 $sram_banks
set_timing_derate -late -cell_delay 1.10 $sram_banks

# Budgets count from the mean clock arrival at the registers, once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Sample stream
set sample_inputs [get_ports {smp_valid smp_last smp_data[*]}]
set_input_delay {*}$core_outside -max 425 $sample_inputs
set_input_delay {*}$core_outside -min 0 $sample_inputs
set_output_delay {*}$core_outside -max 425 [get_ports smp_ready]
set_output_delay {*}$core_outside -min 0 [get_ports smp_ready]

# Estimate
set estimate_outputs [get_ports {est_valid est_value[*]}]
set_output_delay {*}$core_outside -max 375 $estimate_outputs
set_output_delay {*}$core_outside -min 0 $estimate_outputs

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Resets
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]

# Both reset pins are asynchronous and reach only the clear and set pins of
# their synchronizer's first two stages, which resolve the release. The pins
# get a one-period bound on that wire and no removal check.
set reset_ports [get_ports {rst_n ring_rst_n}]
set_max_delay 943 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Clock crossings
# clk and ring_clk are asynchronous. Levels cross through two-flop synchronizers
# and the configuration and result words are held stable by the handshakes, so
# each direction is bounded by one core period with no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
