# Functional mode port budgets
# Budgets count from the mean clock arrival at the registers.

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]
set apb_clock [at_mean_arrival apb_clk]

# Postings, north edge
set_input_delay {*}$core_clock -max 420 [get_ports {post_valid post_header post_last post_keep[*] post_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {post_valid post_header post_last post_keep[*] post_data[*]}]
set_output_delay {*}$core_clock -max 420 [get_ports post_ready]
set_output_delay {*}$core_clock -min 0 [get_ports post_ready]

# Results, south edge
set_input_delay {*}$core_clock -max 375 [get_ports result_ready]
set_input_delay {*}$core_clock -min 0 [get_ports result_ready]
set_output_delay {*}$core_clock -max 375 [get_ports {result_valid result_last result_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {result_valid result_last result_data[*]}]

# APB, south edge
set_input_delay {*}$apb_clock -max 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb_clock -max 5000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_clock -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Ring, west to east
set_input_delay {*}$ring_clock -max 375 [get_ports {ring_in_valid ring_in_tag[*] ring_in_data[*]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in_valid ring_in_tag[*] ring_in_data[*]}]
set_output_delay {*}$ring_clock -max 333 [get_ports {ring_out_valid ring_out_tag[*] ring_out_data[*]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_valid ring_out_tag[*] ring_out_data[*]}]

# Scan ports, 40% of each domain's period
# Chains 0 to 11 are on clk, chain 12 on ring_clk and chain 13 on apb_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 12} {incr chain} {
  lappend core_scan_in scan_in\[$chain\]
  lappend core_scan_out scan_out\[$chain\]
}
set_input_delay {*}$core_clock -max 375 [get_ports $core_scan_in]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max 375 [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_clock -max 334 [get_ports {scan_in[12]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[12]}]
set_output_delay {*}$ring_clock -max 334 [get_ports {scan_out[12]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[12]}]
set_input_delay {*}$apb_clock -max 4000 [get_ports {scan_in[13]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[13]}]
set_output_delay {*}$apb_clock -max 4000 [get_ports {scan_out[13]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[13]}]

# Scan enable, 40% of the core period
# It is static here, held at 0 by case analysis.
set_input_delay {*}$core_clock -max 375 [get_ports scan_enable]
set_input_delay {*}$core_clock -min 0 [get_ports scan_enable]

# Resets, each sampled by its own synchroniser
# ring_rst_n and apb_rst_n take their interface's budget, rst_n comes with none.
set_input_delay {*}$core_clock -max 0 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$ring_clock -max 375 [get_ports ring_rst_n]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_rst_n]
set_input_delay {*}$apb_clock -max 5000 [get_ports apb_rst_n]
set_input_delay {*}$apb_clock -min 0 [get_ports apb_rst_n]
