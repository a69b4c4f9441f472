# Placement

source [file join [file dirname [info script]] common.tcl]
load_libraries
read_db $::run_dir/3_pdn.odb
read_constraints $::env(FUNC_SDC)
set_routing_and_rc
apply_dont_use
check_constrained place_start
release_scan_enable

# Place cells once to find pin sides, then place pins
global_placement -skip_io -density 0.60
source [file join [file dirname [info script]] pins.tcl]
place_pins -hor_layers M6 -ver_layers M5 -min_distance 2 -min_distance_in_tracks -corner_avoidance 2

# Place for timing
global_placement -timing_driven -density 0.60

# Buffer the ports
# Each input that switches gets its own buffer beside the pin, so that the
# block's input load does not depend on the logic behind it. An output gets
# one only where logic other than a buffer drives it, because most outputs
# already leave through the buffers that synthesis put on them and a second
# one would only cost the ring's short output budget.
buffer_ports -inputs
set block [ord::get_db_block]
set output_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    }
  }
  if {$driver eq "" || [string match TIE* [$driver getName]]} continue
  set lib_cell [get_lib_cells */[$driver getName]]
  if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} continue
  set box [$bterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  incr output_count
  insert_buffer -buffer_cell [lindex $::platform_buffer 0] -net [get_nets [[$bterm getNet] getName]] \
    -buffer_name output_buffer_$output_count -net_name output_net_$output_count -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  puts "place: buffered output [$bterm getName] behind [$driver getName]"
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

# Check the placed design against the functional mode
hold_scan_enable
check_macros
check_taps place
check_slvt place
check_constrained place

# Report setup at SS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $::report_dir/place_setup.txt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 > $::report_dir/place_setup_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_dir/place_electrical.txt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]

# Measure utilization: cells, taps and macros over the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] ne "CORE_WELLTAP"} { incr cells }
  }
}
set summary [open $::report_dir/place_summary.txt w]
foreach {key value} [list \
  cells $cells \
  cell_area_um2 [format %.1f $cell_area] \
  macro_area_um2 [format %.1f $macro_area] \
  core_area_um2 [format %.1f $core_area] \
  utilization_pct [format %.2f [expr {100 * ($cell_area + $macro_area) / $core_area}]] \
  wns_ps [format %.1f $wns] \
  tns_ps [format %.1f $tns]] {
  puts $summary "$key $value"
  puts "place: $key $value"
}
close $summary

write_db $::run_dir/4_place.odb
