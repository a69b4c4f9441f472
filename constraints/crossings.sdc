# Clock domain crossings
# Each bound is the faster clock's period, with latency ignored, so a crossing
# keeps a short and known delay into its synchroniser.

set core_period [get_property [get_clocks clk] period]
set apb_period [get_property [get_clocks apb_clk] period]
set bridge_bound [expr {min($core_period, $apb_period)}]

# Register bridge, APB to core: request and held data into sync_cell and the core's registers
set_max_delay $bridge_bound -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# No hold check on the APB to core crossing, its receiver is a synchroniser or data held by the handshake
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# Register bridge, core to APB: acknowledge and read data
set_max_delay $bridge_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# No hold check on the core to APB crossing, its receiver is a synchroniser or data held by the handshake
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
