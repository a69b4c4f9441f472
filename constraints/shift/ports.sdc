# Scan shift port budgets
# Every port takes 40% of the 10 ns shift period in its own domain.

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]
set apb_clock [at_mean_arrival apb_clk]

# Core domain: postings, results, core chains, core reset
set core_inputs [get_ports {post_valid post_header post_last post_keep[*] post_data[*] result_ready rst_n}]
set core_outputs [get_ports {post_ready result_valid result_last result_data[*]}]
for {set chain 0} {$chain < 12} {incr chain} {
  lappend core_inputs [get_ports scan_in\[$chain\]]
  lappend core_outputs [get_ports scan_out\[$chain\]]
}
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Ring domain
set ring_inputs [get_ports {ring_in_valid ring_in_tag[*] ring_in_data[*] ring_rst_n scan_in[12]}]
set ring_outputs [get_ports {ring_out_valid ring_out_tag[*] ring_out_data[*] scan_out[12]}]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# APB domain
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_rst_n scan_in[13]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[13]}]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs
