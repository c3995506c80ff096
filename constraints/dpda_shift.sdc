# Scan shift mode constraints

# Compute clock
create_clock -name compute_clk -period 10000 [get_ports compute_clk]
set_clock_uncertainty -setup 22 [get_clocks compute_clk]
set_clock_uncertainty -hold 8 [get_clocks compute_clk]

# Fabric clock
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# Propagate clocks after the tree
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]
set_load 4 [get_ports cap_*]

# Transition limits
# A BUFx2 reaches 150 ps at SS into about 25 fF, the chip's 10 fF and up to
# 15 fF of our own wire and pins, so ports are held to 150 ps.
# Inside, a third of the compute period keeps every pin inside the tables.
set_max_transition 240 [current_design]
set_max_transition 150 [all_inputs]
set_max_transition 150 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have only a typical view, which stands in for SS and FF.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]

# Tester budgets
source /opt/signoff/sdc.tcl
set compute_outside [at_mean_arrival compute_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Scan chains
# Chains 0 to 14 run on the compute clock and chain 15 on the fabric clock.
set compute_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set compute_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$compute_outside -max 3000 $compute_scan_inputs
set_input_delay {*}$compute_outside -min 0 $compute_scan_inputs
set_output_delay {*}$compute_outside -max 3000 $compute_scan_outputs
set_output_delay {*}$compute_outside -min 0 $compute_scan_outputs
set_input_delay {*}$fabric_outside -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_outside -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[15]}]

# Capture streams, west edge
set_input_delay {*}$compute_outside -max 3000 [get_ports cap_*]
set_input_delay {*}$compute_outside -min 0 [get_ports cap_*]

# Packet link, south edge
set link_inputs [get_ports {link_in_valid link_in_data* link_out_ready}]
set link_outputs [get_ports {link_in_ready link_out_valid link_out_data*}]
set_input_delay {*}$fabric_outside -max 3000 $link_inputs
set_input_delay {*}$fabric_outside -min 0 $link_inputs
set_output_delay {*}$fabric_outside -max 3000 $link_outputs
set_output_delay {*}$fabric_outside -min 0 $link_outputs

# Reset pins
# Both resets assert asynchronously through the reset synchronizers. Bound the
# pin to synchronizer path like a crossing and leave its hold unchecked, because
# the synchronizer owns the release.
set reset_pins [get_ports {compute_rst_n fabric_rst_n}]
set_max_delay 600 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# Link crossings
# The two clocks stay asynchronous in shift, so the functional bound on Gray
# pointers, ready flags and FIFO words holds here too.
set compute_stages [get_cells {u_link.u_in_fifo.u_write_gray_sync.first_stage* u_link.u_out_fifo.u_read_gray_sync.first_stage* u_link.u_fabric_ready_sync.first_stage*}]
set fabric_stages [get_cells {u_link.u_in_fifo.u_read_gray_sync.first_stage* u_link.u_out_fifo.u_write_gray_sync.first_stage* u_link.u_compute_ready_sync.first_stage*}]

# Bound the fabric to compute synchronizers
set_max_delay 600 -ignore_clock_latency -from [get_clocks fabric_clk] -to $compute_stages
set_false_path -hold -from [get_clocks fabric_clk] -to $compute_stages

# Bound the compute to fabric synchronizers
set_max_delay 600 -ignore_clock_latency -from [get_clocks compute_clk] -to $fabric_stages
set_false_path -hold -from [get_clocks compute_clk] -to $fabric_stages

# Bound the inbound FIFO words, fabric to compute
set_max_delay 600 -ignore_clock_latency -from [get_cells u_link.u_in_fifo.words*] -to [get_cells u_link.u_in_fifo.read_data*]
set_false_path -hold -from [get_cells u_link.u_in_fifo.words*] -to [get_cells u_link.u_in_fifo.read_data*]

# Bound the outbound FIFO words, compute to fabric
set_max_delay 600 -ignore_clock_latency -from [get_cells u_link.u_out_fifo.words*] -to [get_cells u_link.u_out_fifo.read_data*]
set_false_path -hold -from [get_cells u_link.u_out_fifo.words*] -to [get_cells u_link.u_out_fifo.read_data*]
