# Samoa-RCE functional mode

# Core clock
create_clock -name clk -period 1176 [get_ports clk]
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

# Hold scan off in functional mode, so that capture paths through the scan muxes are not timed.
set_case_analysis 0 [get_ports scan_en]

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

# Ray packets
set ray_inputs [get_ports {ray_valid ray_data[*]}]
set_input_delay {*}$core_outside -max 530 $ray_inputs
set_input_delay {*}$core_outside -min 0 $ray_inputs
set_output_delay {*}$core_outside -max 530 [get_ports ray_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ray_ready]

# Brick fill
set fill_inputs [get_ports {fill_tvalid fill_tdata[*] fill_tuser[*] fill_tlast}]
set_input_delay {*}$core_outside -max 640 $fill_inputs
set_input_delay {*}$core_outside -min 0 $fill_inputs
set_output_delay {*}$core_outside -max 640 [get_ports fill_tready]
set_output_delay {*}$core_outside -min 0 [get_ports fill_tready]

# Brick requests
set request_outputs [get_ports {req_valid req_data[*]}]
set_output_delay {*}$core_outside -max 640 $request_outputs
set_output_delay {*}$core_outside -min 0 $request_outputs
set_input_delay {*}$core_outside -max 640 [get_ports req_ready]
set_input_delay {*}$core_outside -min 0 [get_ports req_ready]

# Pixels
set pixel_outputs [get_ports {pix_valid pix_data[*]}]
set_output_delay {*}$core_outside -max 470 $pixel_outputs
set_output_delay {*}$core_outside -min 0 $pixel_outputs
set_input_delay {*}$core_outside -max 470 [get_ports pix_ready]
set_input_delay {*}$core_outside -min 0 [get_ports pix_ready]

# Configuration ring
set ring_inputs [get_ports {ring_ctl[*] ring_in[*]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out[*]}]

# Scan ports, half the core period
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 588 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 588 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 588 [get_ports {scan_in[20]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$ring_outside -max 588 [get_ports {scan_out[20]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[20]}]

# Resets
# Bound rst_n to its reset synchronizer, because the chip's reset is asynchronous to clk.
set_max_delay -ignore_clock_latency 588 -from [get_ports rst_n]
# Drop the hold check on rst_n, because the reset synchronizer takes it asynchronously.
set_false_path -hold -from [get_ports rst_n]
# Bound ring_rst_n to its reset synchronizer, because it is asynchronous to ring_clk.
set_max_delay -ignore_clock_latency 4000 -from [get_ports ring_rst_n]
# Drop the hold check on ring_rst_n, because the reset synchronizer takes it asynchronously.
set_false_path -hold -from [get_ports ring_rst_n]

# Clock-domain crossings
# Bound every ring-to-core path to one core period, because clk and ring_clk are asynchronous and each such path ends in a synchronizer or in data that the handshake holds stable.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks ring_clk] -to [get_clocks clk]
# Drop the hold check from ring_clk to clk, because the two clocks have no phase relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Bound every core-to-ring path to one core period, for the same reason.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to [get_clocks ring_clk]
# Drop the hold check from clk to ring_clk, because the two clocks have no phase relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
