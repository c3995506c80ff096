# Functional mode constraints added in release 1.2

# Taken count crossing
# The Gray count of packets taken at the port crosses into the compute clock through
# its own synchronizer, bounded as the link's other pointers are.
set taken_stages [get_cells u_link.u_taken_gray_sync.first_stage*]

# Bound the taken count, fabric to compute
set_max_delay 600 -ignore_clock_latency -from [get_clocks fabric_clk] -to $taken_stages
set_false_path -hold -from [get_clocks fabric_clk] -to $taken_stages
