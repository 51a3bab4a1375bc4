# Samoa-RCE scan shift mode

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan on in shift mode, so that every flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the macro derate to 10%, because the macro has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Core ports, 4 ns
set core_inputs [get_ports {ray_valid ray_data[*] fill_tvalid fill_tdata[*] fill_tuser[*] fill_tlast req_ready pix_ready scan_en}]
set core_outputs [get_ports {ray_ready fill_tready req_valid req_data[*] pix_valid pix_data[*]}]
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Ring ports and the ring's scan chain, 4 ns
set ring_inputs [get_ports {ring_ctl[*] ring_in[*] scan_in[20]}]
set ring_outputs [get_ports {ring_out[*] scan_out[20]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Resets
# Bound rst_n to its reset synchronizer, because the chip's reset is asynchronous to clk.
set_max_delay -ignore_clock_latency 4000 -from [get_ports rst_n]
# Drop the hold check on rst_n, because the reset synchronizer takes it asynchronously.
set_false_path -hold -from [get_ports rst_n]
# Bound ring_rst_n to its reset synchronizer, because it is asynchronous to ring_clk.
set_max_delay -ignore_clock_latency 4000 -from [get_ports ring_rst_n]
# Drop the hold check on ring_rst_n, because the reset synchronizer takes it asynchronously.
set_false_path -hold -from [get_ports ring_rst_n]

# Clock-domain crossings
# Bound every ring-to-core path to one shift period, because clk and ring_clk are asynchronous and no chain crosses between them.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks ring_clk] -to [get_clocks clk]
# Drop the hold check from ring_clk to clk, because the two clocks have no phase relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Bound every core-to-ring path to one shift period, for the same reason.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks ring_clk]
# Drop the hold check from clk to ring_clk, because the two clocks have no phase relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
