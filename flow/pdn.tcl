# Power grid

source [file join [file dirname [info script]] common.tcl]
load_libraries
read_db $::run_dir/2_floorplan.odb
connect_supplies

# Define the core domain
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and M9 straps
# The straps run north-south on M9, and M8 holds only the stacks' landing pads.
# pdngen builds each grid's via stacks without seeing another grid's shapes, so
# M8 straps in a grid of their own would short to the other supply's stacks.
# Each M2 to M9 stack is two cuts wide at 0.114 um pitch, which keeps V6 and V8
# legal and its footprint on M3 to M7 small.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 2.8 -pitch 8.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}

# Connect the macros' M4 supply pins up to M9
define_pdn_grid -name macros -macro -cells $::platform_macros -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 2 -cut_pitch {0.114 0.114}

pdngen -failed_via_report $::report_dir/pdn_failed_vias.rpt

# Check the grid and every supply connection
connect_supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::report_dir/pdn_$net.rpt} result] || $result == 0} {
    fail "check_power_grid failed on $net: $result"
  }
  puts "check_power_grid: $net clean"
}
write_db $::run_dir/3_pdn.odb
