# Functional mode clocks
# Times in ps, loads in fF.

# Define clocks
create_clock -name clk -period 937 [get_ports clk]
create_clock -name ring_clk -period 833 [get_ports ring_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold test controls inactive
# Functional operation has test_mode and scan_enable at 0, which opens the
# reset synchronisers and selects the functional flop inputs.
set_case_analysis 0 [get_ports test_mode]
# Functional capture: scan enable is low
set_case_analysis 0 [get_ports scan_enable]
