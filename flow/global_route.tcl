# Global route

source [file join [file dirname [info script]] multi_corner.tcl]
load_corners
read_db $::run_dir/6_cts.odb
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_routing_and_rc
apply_dont_use
release_scan_enable
time_reset_hold

# Size up the scan input buffers that cross the core
# The scan_in pins sit together on the south edge, and the buffers behind them
# drive chain heads up to 140 um away. Global-route parasitics read that
# wire's slew over 10% low (317 ps against the 320 ps limit at sign-off in
# run r14, on a BUFx2), so a buffer on that path whose net spans more than
# 50 um gets the BUFx6f of its Vt. This is done ahead of any parasitics,
# which a swap inside the incremental route leaves inconsistent (EST-0104).
set block [ord::get_db_block]
set resized 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$bterm getName]]} continue
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^BUFx[0-9a-z]+_(ASAP7_75t_[A-Z]+)$} $master -> suffix]} break
    set net [[$inst findITerm Y] getNet]
    set box [$net getTermBBox]
    set span [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double([$block getDbUnitsPerMicron])}]
    if {$span > 50 && $master ne "BUFx6f_$suffix"} {
      $inst swapMaster [[ord::get_db] findMaster BUFx6f_$suffix]
      puts "global route: [$inst getName] $master -> BUFx6f_$suffix for [format %.1f $span] um of net [$net getName]"
      incr resized
    }
  }
}
if {$resized} {
  detailed_placement
  check_placement -verbose
}
puts "global route: $resized scan input buffers sized up"

# Reserve routing capacity by layer
# M2 carries most pin-access stubs and vias down to the M1 pins, so half of it
# is held back. M3 takes the short vertical hops out of the rows. M4 to M7 carry
# long wires with few vias and lose capacity only to the M2-M9 via stacks of
# the straps, which the router already sees as obstructions.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15

# Route and fail on overflow
proc route_or_fail {args} {
  if {[catch {global_route {*}$args} message]} {
    fail "global route: $message"
  }
}
pin_access
route_or_fail -congestion_iterations 100 -congestion_report_file $::report_dir/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
read_port_budgets
report_stage grt_initial [list macro_lead_ff_ps [report_macro_lead grt_initial]]

# Repair on global-route parasitics
# The margins cover what the detailed route and extraction change
# (doc/margins.rst): 30 ps of setup, 10 ps of hold, and 15 ps of hold on
# paths from input ports. Slew and capacitance keep a 10% margin, because one
# pin that was clean here reached 326.5 ps against the 320 ps limit once
# extracted (run r09).
global_route -start_incremental


release_test_mode
repair_design -slew_margin 10 -cap_margin 10
hold_test_mode
repair_timing -setup -setup_margin 30 -repair_tns 100
read_port_budgets 5
repair_timing -hold -hold_margin 10
read_port_budgets
detailed_placement
check_placement -verbose
route_or_fail -end_incremental -congestion_report_file $::report_dir/grt_congestion_repair.rpt

# Fill every row before detailed routing
# The decap cells carry M1 obstructions, so the router must see them. Each
# gap takes fill of the Vt implant around it, so every Vt's fill is listed.
array set vt_tag {LVT L RVT R SLVT SL}
set fillers {}
foreach vt $::platform_vt_list {
  foreach pattern {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${pattern}_ASAP7_75t_$vt_tag($vt)
  }
}
filler_placement $fillers
check_placement -verbose
connect_supplies

# Report against the functional mode
hold_scan_enable
estimate_parasitics -global_routing
read_port_budgets
check_constrained grt
report_stage grt [list macro_lead_ff_ps [report_macro_lead grt]]

# Clear the pin access points
clear_pin_access

write_db $::run_dir/7_global_route.odb
