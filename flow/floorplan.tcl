# Floorplan

source [file join [file dirname [info script]] common.tcl]
load_libraries
read_verilog $::run_dir/1_synth.v
link_design $::env(TOP_NAME)
apply_dont_use

# Swap to scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

# Check constraints on the linked netlist
read_constraints $::env(FUNC_SDC)
check_constrained floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.270
set site_width 0.054
set tap_master [[ord::get_db] findMaster $::platform_tap_cell]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]

# Measure cell and macro area with scan flops
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core for the target utilization
# Utilization counts cells, taps and macros over the core after placement and
# before the clock tree. Placement adds about 8% to the scan netlist's cell area
# in repair_design buffering and resizing. Taps come every 25 um in each row,
# plus two end caps per row and two more per row segment cut by a macro.
set target_util 0.52
set growth 1.08
set core_area [expr {($cell_area * $growth + $macro_area) / $target_util}]
for {set pass 0} {$pass < 3} {incr pass} {
  set core_width [expr {sqrt(1.5 * $core_area)}]
  set core_height [expr {$core_width / 1.5}]
  set rows [expr {int($core_height / $row_height)}]
  set macro_rows [expr {int(84.0 / $row_height) * 4 + int(46.8 / $row_height) * 2}]
  set taps [expr {$rows * (ceil($core_width / 25.0) + 2) + $macro_rows * 2}]
  set core_area [expr {($cell_area * $growth + $taps * $tap_area + $macro_area) / $target_util}]
}

# Keep room for the macro bands
# Four mirrored pairs need 4 x (2 x 16.72 + 15) um plus three gaps of 14 um,
# and the height takes the north band, the accumulators, a 14 um gap and the
# candidate macros.
set north_depth 15.0
set channel 15.0
set pair_width [expr {2 * 16.72 + $channel}]
set min_width [expr {4 * $pair_width + 3 * 14.0}]
set min_height [expr {$north_depth + 84.0 + 14.0 + 46.8}]
set core_width [expr {max($core_width, $min_width, 1.5 * $min_height)}]
set core_width [expr {ceil($core_width / $site_width / 2) * 2 * $site_width}]
set core_height [expr {ceil($core_width / 1.5 / $row_height) * $row_height}]

# Create the die with a margin for the pins
set margin [expr {8 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::platform_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::platform_tracks
puts [format "floorplan: core %.2f x %.2f um, cells %.0f um2 with scan, macros %.0f um2, estimated utilization %.1f%%" \
  $core_width $core_height $cell_area $macro_area \
  [expr {100 * ($cell_area * $growth + $taps * $tap_area + $macro_area) / ($core_width * $core_height)}]]

# Find the macros
set accumulators {}
set candidates {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend accumulators [$inst getName] }
    fakeram7_64x256 { lappend candidates [$inst getName] }
  }
}
set accumulators [lsort -dictionary $accumulators]
set candidates [lsort -dictionary $candidates]
if {[llength $accumulators] != 8 || [llength $candidates] != 2} {
  fail "floorplan: expected 8 accumulator and 2 candidate macros, found [llength $accumulators] and [llength $candidates]"
}

# Place the accumulator pairs in the middle band
# Pins are on the macro's west edge, so the west macro of each pair is
# mirrored (MY) and both face the channel between them. When five equal gaps
# would be under 14 um, the end pairs go flush with the core edge.
set left $margin
set bottom $margin
set band_y [expr {$bottom + $core_height - $north_depth - 84.0}]
set band_y [expr {floor(($band_y - $bottom) / $row_height) * $row_height + $bottom}]
set spare [expr {$core_width - 4 * $pair_width}]
if {$spare / 5 >= 14.0} {
  set edge_gap [expr {$spare / 5}]
  set gap $edge_gap
} else {
  set edge_gap 0.0
  set gap [expr {$spare / 3}]
}
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$left + $edge_gap + $pair * ($pair_width + $gap)}]
  place_macro -macro_name [lindex $accumulators [expr {2 * $pair}]] -location [list $x $band_y] -orientation MY
  place_macro -macro_name [lindex $accumulators [expr {2 * $pair + 1}]] \
    -location [list [expr {$x + 16.72 + $channel}] $band_y] -orientation R0
}

# Place the candidate macros facing each other in the south band
# They sit on the core's south edge, so no short rows are left below them.
set writer_gap 30.0
set center [expr {$left + $core_width / 2}]
place_macro -macro_name [lindex $candidates 0] \
  -location [list [expr {$center - $writer_gap / 2 - 33.25}] $bottom] -orientation MY
place_macro -macro_name [lindex $candidates 1] \
  -location [list [expr {$center + $writer_gap / 2}] $bottom] -orientation R0
check_macros

# Insert taps and cut rows around the macros
# A 2 um halo keeps cells off the macro edges and their pins.
tapcell -distance 25 -tapcell_master $::platform_tap_cell -endcap_master $::platform_tap_cell \
  -halo_width_x 2 -halo_width_y 2
connect_supplies

# Place pins
source [file join [file dirname [info script]] pins.tcl]
place_pins -hor_layers M6 -ver_layers M5 -min_distance 2 -min_distance_in_tracks -corner_avoidance 2 -random

check_slvt floorplan
report_design_area
write_db $::run_dir/2_floorplan.odb
