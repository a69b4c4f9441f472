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

# Size the core from the frozen post-scan area
# Standard cells, taps and macros of the stitched design at RTL freeze
# (runs/index.rst) make 52% of the core after placement and before the
# clock tree. The core is 3:2, long side east-west, rounded to whole sites
# and rows.
set frozen_cell_area 9248.0
set frozen_tap_area 252.0
set frozen_macro_area 14348.0
set target_util 0.52
set core_area [expr {($frozen_cell_area + $frozen_tap_area + $frozen_macro_area) / $target_util}]
set core_width [expr {round(sqrt(1.5 * $core_area) / $site_width) * $site_width}]
set core_height [expr {round($core_width / 1.5 / $row_height) * $row_height}]

# Measure the netlist against the frozen figures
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
if {abs($macro_area - $frozen_macro_area) > 1.0} {
  fail "floorplan: macro area [format %.1f $macro_area] um2 is not the frozen $frozen_macro_area um2"
}

# Derive the macro bands
# Four mirrored pairs and five gaps of at least 14 um span the core's width,
# because a row segment under 14 um beside a macro gets no tap. The channel
# inside each pair takes what is left, up to 15 um. The height takes the
# north band, the accumulators, a 14 um gap and the candidate macros.
set north_depth 15.0
set min_gap 14.0
set channel [expr {min(15.0, floor(($core_width - 5 * $min_gap - 8 * 16.72) / 4 / $site_width) * $site_width)}]
set pair_width [expr {2 * 16.72 + $channel}]
set min_height [expr {$north_depth + 84.0 + 14.0 + 46.8}]
if {$channel < 12.0 || $core_height < $min_height} {
  fail "floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um leaves no room for the macro bands"
}

# Create the die with a margin for the pins
set margin [expr {8 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::platform_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::platform_tracks
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um (%.0f um2), channel %.2f um" \
  $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}] $channel]
puts [format "floorplan: netlist cells %.0f um2 with scan (frozen after stitching %.0f um2), macros %.0f um2" \
  $cell_area $frozen_cell_area $macro_area]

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
# mirrored (MY) and both face the channel between them.
set left $margin
set bottom $margin
set band_y [expr {$bottom + $core_height - $north_depth - 84.0}]
set band_y [expr {floor(($band_y - $bottom) / $row_height) * $row_height + $bottom}]
set gap [expr {($core_width - 4 * $pair_width) / 5}]
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$left + $gap + $pair * ($pair_width + $gap)}]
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

# Place every pin by the pin plan
source [file join [file dirname [info script]] pins.tcl]

check_slvt floorplan
report_design_area
write_db $::run_dir/2_floorplan.odb
