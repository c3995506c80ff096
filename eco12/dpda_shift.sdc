# Scan shift mode constraints added in release 1.2

# Taken count crossing
# The clocks stay asynchronous in shift, so the functional bound holds here too.
set taken_stages [get_cells u_link.u_taken_gray_sync.first_stage*]

# Bound the taken count, fabric to compute
set_max_delay 600 -ignore_clock_latency -from [get_clocks fabric_clk] -to $taken_stages
set_false_path -hold -from [get_clocks fabric_clk] -to $taken_stages
