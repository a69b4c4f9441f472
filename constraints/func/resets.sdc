# Functional mode asynchronous resets
# Each reset port is sampled by its own reset_sync, so its path is bounded by
# the domain's period with latency ignored, and its hold check is removed.

set core_period [get_property [get_clocks clk] period]
set ring_period [get_property [get_clocks ring_clk] period]
set apb_period [get_property [get_clocks apb_clk] period]

# Core reset into its synchroniser
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# No hold check on rst_n, it is asynchronous and sampled by reset_sync
set_false_path -hold -from [get_ports rst_n]

# Ring reset into its synchroniser
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# No hold check on ring_rst_n, it is asynchronous and sampled by reset_sync
set_false_path -hold -from [get_ports ring_rst_n]

# APB reset into its synchroniser
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_rst_n]
# No hold check on apb_rst_n, it is asynchronous and sampled by reset_sync
set_false_path -hold -from [get_ports apb_rst_n]
