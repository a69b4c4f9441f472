# Final database, netlist and parasitics

source [file join [file dirname [info script]] multi_corner.tcl]
load_corners
read_db $::run_dir/$::env(FINAL_INPUT)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_routing_and_rc

# Check rows, supplies and fill
check_placement -verbose
connect_supplies
check_taps final

# Check that fill covers every row
# Rows are cut around the macros, so filled rows have exactly the area of the
# standard cells, taps and fill.
set block [ord::get_db_block]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_area [expr {wide([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr cell_area [expr {wide([$master getWidth]) * [$master getHeight]}]
  }
}
set dbu [$block getDbUnitsPerMicron]
set gap [expr {($row_area - $cell_area) / double($dbu * $dbu)}]
puts [format "fill: %.3f um2 of rows left empty" $gap]
if {$row_area != $cell_area} {
  fail "fill: rows and cells differ by $gap um2"
}

# Write the final views, with fill, decap and taps left out of the netlist
write_db $::run_dir/9_final.odb
write_def $::run_dir/9_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::run_dir/9_final.v

# Extract and write SPEF for each corner
# ASAP7 ships one extraction rule set, so both corners' SPEF come from the
# same extraction and differ only in name.
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $::platform_kit/rcx_patterns.rules
foreach corner {ss ff} {
  write_spef $::run_dir/9_final_$corner.spef
  read_spef -corner $corner $::run_dir/9_final_$corner.spef
}
read_port_budgets

# Report the final timing, clock tree and power
report_stage final [list macro_lead_ff_ps [report_macro_lead final]]
report_power -scene ss > $::report_dir/final_power_ss.txt
