# Scan shift clocks
# Times in ps, loads in fF.

# Define clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold test controls active
# Shift has test_mode at 1, which bypasses the reset synchronisers, and
# scan_enable at 1, which selects the scan inputs of every flop.
set_case_analysis 1 [get_ports test_mode]
# Shift: scan enable is high
set_case_analysis 1 [get_ports scan_enable]
