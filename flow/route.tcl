# Detailed route

source [file join [file dirname [info script]] multi_corner.tcl]
load_corners
read_db $::run_dir/7_global_route.odb
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_routing_and_rc
if {![grt::have_routes]} {
  fail "route: the database has no global routes"
}

# Route signals and clocks on M2 to M7
detailed_route -output_drc $::report_dir/route_drc.rpt \
  -drc_report_iter_step 10 -verbose 1

# Count router markers
set markers 0
if {[file exists $::report_dir/route_drc.rpt]} {
  set in [open $::report_dir/route_drc.rpt r]
  foreach line [split [read $in] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
  }
  close $in
}
puts "route: $markers router markers"

# Check antennas
# ASAP7 has no antenna rules, so any finding means the rules were read wrongly.
set antennas [check_antennas -report_file $::report_dir/route_antennas.txt]
puts "route: $antennas antenna violations"
if {$antennas} {
  fail "route: antenna violations, see $::report_dir/route_antennas.txt"
}

# Write the routed database before extraction, which drops the router's patches
connect_supplies
write_db $::run_dir/8_route.odb

# Report on extracted parasitics
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $::platform_kit/rcx_patterns.rules
write_spef $::run_dir/8_route.spef
foreach corner {ss ff} {
  read_spef -corner $corner $::run_dir/8_route.spef
}
read_port_budgets
report_stage route [list router_markers $markers macro_lead_ff_ps [report_macro_lead route]]
