# Pin plan
# Sourced after the floorplan and again before pin placement in the place stage.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set middle [expr {$die_width / 2}]

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {[llength $names] == 0} {
    fail "pins: no port matches $patterns"
  }
  return $names
}

# Read the middle band from the accumulator macros
set band_bottom inf
set band_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    set band_bottom [expr {min($band_bottom, [$box yMin] / double($dbu))}]
    set band_top [expr {max($band_top, [$box yMax] / double($dbu))}]
  }
}
if {$band_top == 0} {
  fail "pins: no accumulator macros placed"
}

# Clock in the middle of the north edge
place_pin -pin_name clk -layer M5 -location [list $middle $die_height] -pin_size {0.024 0.192} -force_to_die_boundary

# Postings and core reset, middle of the north edge
set_io_pin_constraint -pin_names [ports_matching {post_* rst_n}] \
  -region top:[expr {$middle - 30}]-[expr {$middle + 30}]

# Ring in on the west edge and ring out on the east edge, at the middle band
# The ring's reset enters on the east edge. Its synchroniser then sits beside the east stage, whose
# ring_out_valid is masked by the reset within the 333 ps output budget; the west stage takes the
# reset over the ring's width with a whole cycle to spare.
set_io_pin_constraint -pin_names [ports_matching {ring_in_* ring_clk}] \
  -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names [ports_matching {ring_out_* ring_rst_n}] \
  -region right:$band_bottom-$band_top

# Results in the middle of the south edge
set_io_pin_constraint -pin_names [ports_matching {result_*}] \
  -region bottom:[expr {$middle - 25}]-[expr {$middle + 25}]

# APB at the west end of the south edge
set_io_pin_constraint -pin_names [ports_matching {apb_*}] \
  -region bottom:2-60

# Test pins on the south edge, east of the results
set_io_pin_constraint -pin_names [ports_matching {test_mode scan_*}] \
  -region bottom:[expr {$middle + 30}]-[expr {$middle + 70}]
