# Pin plan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set middle [expr {$die_width / 2}]

# List a bus or a single port, bit 0 first
# Every name must exist, so a renamed port stops the floorplan.
proc port_bits {base} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      lappend bits [list -1 $name]
    } elseif {[string first "$base\[" $name] == 0 && [regexp {\[([0-9]+)\]$} $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  if {![llength $bits]} {
    fail "pins: no port $base"
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

proc ports_in_order {bases} {
  set names {}
  foreach base $bases {
    lappend names {*}[port_bits $base]
  }
  return $names
}

# Find the track nearest to a coordinate in um
proc nearest_track {layer direction value} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$direction eq "y"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set target [expr {round($value * $dbu)}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [expr {$best / double($dbu)}]
}

# Place one pin on an edge, centred on a track
set pin_sizes {M5 {0.024 0.084} M6 {0.070 0.032}}
proc plan_pin {name edge position} {
  global die_width die_height pin_sizes
  if {$edge in {west east}} {
    set layer M6
    set y [nearest_track M6 y $position]
    set x [expr {$edge eq "west" ? 0.0 : $die_width}]
  } else {
    set layer M5
    set x [nearest_track M5 x $position]
    set y [expr {$edge eq "south" ? 0.0 : $die_height}]
  }
  set size [dict get $pin_sizes $layer]
  if {$name eq "clk"} { set size {0.024 0.192} }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
  return [expr {$edge in {west east} ? $y : $x}]
}

# Place a group of pins from a start position at a fixed pitch
proc plan_group {names edge start pitch} {
  set position $start
  foreach name $names {
    plan_pin $name $edge $position
    set position [expr {$position + $pitch}]
  }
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

# Ring in on the west edge and ring out on the east edge
# Bit i of each bus sits at the same y on both edges, south to north in the
# order valid, tag, data, four M6 tracks apart, so that slices abut by
# straight M6 wires. The pitch is read from the track grid.
set ring_in [ports_in_order {ring_in_valid ring_in_tag ring_in_data}]
set ring_out [ports_in_order {ring_out_valid ring_out_tag ring_out_data}]
if {[llength $ring_in] != [llength $ring_out]} {
  fail "pins: [llength $ring_in] ring inputs against [llength $ring_out] ring outputs"
}
set ring_pitch [expr {4 * 0.064}]
set ring_span [expr {([llength $ring_in] - 1) * $ring_pitch}]
set ring_start [nearest_track M6 y [expr {($band_bottom + $band_top - $ring_span) / 2}]]
if {$ring_start < $band_bottom || $ring_start + $ring_span > $band_top} {
  fail "pins: the ring's [llength $ring_in] pins do not fit the middle band"
}
set position $ring_start
foreach in_name $ring_in out_name $ring_out {
  set y_in [plan_pin $in_name west $position]
  set y_out [plan_pin $out_name east $position]
  if {$y_in != $y_out} {
    fail "pins: $in_name and $out_name on different tracks"
  }
  set position [expr {$position + $ring_pitch}]
}

# Ring clock on the west edge and ring reset on the east edge, below the ring
plan_pin ring_clk west [expr {$ring_start - 2.0}]
plan_pin ring_rst_n east [expr {$ring_start - 2.0}]

# Postings on the north edge in bit order, with the clock in the middle
# The core reset follows the last data bit.
set posting [ports_in_order {post_valid post_ready post_header post_last post_keep post_data rst_n}]
set north_pitch [expr {16 * 0.048}]
set clock_slot [expr {[llength $posting] / 2}]
set north [linsert $posting $clock_slot clk]
plan_group $north north [expr {$middle - $clock_slot * $north_pitch}] $north_pitch

# Results in bit order in the middle of the south edge
set results [ports_in_order {result_valid result_ready result_last result_data}]
set result_pitch [expr {10 * 0.048}]
plan_group $results south [expr {$middle - ([llength $results] - 1) * $result_pitch / 2}] $result_pitch

# APB at the west end of the south edge
set apb [ports_in_order {apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr}]
plan_group $apb south 4.0 [expr {14 * 0.048}]

# Test pins on the south edge, east of the results
set test [ports_in_order {test_mode scan_enable scan_in scan_out}]
plan_group $test south [expr {$middle + 30.0}] [expr {27 * 0.048}]

# Fix the pins and fail on any port left out of the plan
set unplanned {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set placed 0
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] ni {NONE UNPLACED}} {
      $pin setPlacementStatus FIRM
      set placed 1
    }
  }
  if {!$placed} {
    lappend unplanned [$bterm getName]
  }
}
if {[llength $unplanned]} {
  fail "pins: [llength $unplanned] ports outside the pin plan: [lrange $unplanned 0 9]"
}
puts "pins: [llength [$block getBTerms]] ports placed by the pin plan"
