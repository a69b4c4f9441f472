# Placed design check
# Usage: CHECK_ODB=build/saat_slice/4_place.odb openroad -exit -no_splash scripts/check_placed.tcl

set odb_file $::env(CHECK_ODB)
set platform_file [file join $::env(PLATFORM_DIR) platform.tcl]
set target_util 52.0
set util_tolerance 3.0
set failures 0

proc check {name ok detail} {
  if {$ok} {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr ::failures
  }
}

foreach file [list $odb_file $platform_file] {
  if {![file exists $file]} {
    puts "FAIL  missing $file"
    puts "CHECK_PLACED: FAIL"
    exit 1
  }
}
source $platform_file
puts "check_placed: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]

# Check the outline
set ratio [expr {$core_width / $core_height}]
check outline [expr {abs($ratio - 1.5) <= 0.015 && $core_width > $core_height}] \
  [format "core %.2f x %.2f um, ratio %.3f, long side east-west" $core_width $core_height $ratio]

# Check the die against the outline goal of the limits
set limits_file [file join [file dirname [info script]] .. signoff saat_slice.limits.toml]
set goal {}
if {![catch {open $limits_file r} in]} {
  set text [read $in]
  close $in
  regexp {figure = "die_area_um2"\s+min = ([0-9.]+)\s+max = ([0-9.]+)} $text -> goal_min goal_max
  if {[info exists goal_max]} { set goal [list $goal_min $goal_max] }
}
set die_area [expr {[$die dx] * double([$die dy]) / ($dbu * $dbu)}]
if {![llength $goal]} {
  check die_area 0 "no die_area_um2 goal with min and max in $limits_file"
} else {
  check die_area [expr {$die_area >= [lindex $goal 0] && $die_area <= [lindex $goal 1]}] \
    [format "die %.2f x %.2f um, %.0f um2 (goal %s to %s)" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] \
      $die_area {*}$goal]
}

# Measure utilization: cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set accumulators {}
set candidates {}
set plain_flops {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    switch [$master getName] {
      fakeram_256x128 { lappend accumulators $inst }
      fakeram7_64x256 { lappend candidates $inst }
    }
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  lappend cells $inst
  set name [$master getName]
  if {[$master isSequential] && ![string match SDFH* $name] && ![string match ICG* $name]} {
    lappend plain_flops [$inst getName]
  }
}
set util [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
check utilization [expr {abs($util - $target_util) <= $util_tolerance}] \
  [format "%.1f%% (target %.0f%% +/- %.0f)" $util $target_util $util_tolerance]

# Check scan flops
check scan_flops [expr {[llength $plain_flops] == 0}] \
  "[llength $plain_flops] flops without scan[expr {[llength $plain_flops] ? ", first [lindex $plain_flops 0]" : ""}]"

# Check the accumulator band
# Pairs face each other across a channel: the west macro mirrored (MY), the east one not.
proc box_um {inst} {
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]]
}
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set band_bottom [expr {$core_y0 + 0.30 * $core_height}]
set band_top [expr {$core_y1 - 10.0}]
check accumulator_count [expr {[llength $accumulators] == 8}] "[llength $accumulators] fakeram_256x128"
set sorted [lsort -real -index 1 [lmap inst $accumulators {list $inst [lindex [box_um $inst] 0]}]]
for {set pair 0} {$pair < [llength $sorted] / 2} {incr pair} {
  set west [lindex $sorted [expr {2 * $pair}] 0]
  set east [lindex $sorted [expr {2 * $pair + 1}] 0]
  lassign [box_um $west] wx0 wy0 wx1 wy1
  lassign [box_um $east] ex0 ey0 ex1 ey1
  set channel [expr {$ex0 - $wx1}]
  check "accumulator_pair_$pair" \
    [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0" && $channel >= 13.0 && $channel <= 17.0 &&
           $wy0 >= $band_bottom && $wy1 <= $band_top && $ey0 >= $band_bottom && $ey1 <= $band_top}] \
    [format "%s %s and %s %s, channel %.2f um, y %.1f to %.1f" [$west getName] [$west getOrient] \
       [$east getName] [$east getOrient] $channel $wy0 $wy1]
}

# Check the candidate macros in the south band
check candidate_count [expr {[llength $candidates] == 2}] "[llength $candidates] fakeram7_64x256"
if {[llength $candidates] == 2} {
  set sorted [lsort -real -index 1 [lmap inst $candidates {list $inst [lindex [box_um $inst] 0]}]]
  set west [lindex $sorted 0 0]
  set east [lindex $sorted 1 0]
  lassign [box_um $west] wx0 wy0 wx1 wy1
  lassign [box_um $east] ex0 ey0 ex1 ey1
  check candidate_pair \
    [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0" && $wy0 < $band_bottom && $ey0 < $band_bottom && $ex0 > $wx1}] \
    [format "%s %s and %s %s, gap %.2f um, y %.1f" [$west getName] [$west getOrient] [$east getName] [$east getOrient] \
       [expr {$ex0 - $wx1}] $wy0]
}

# Check keep-outs: no cell within 1.9 um of a macro
set intruders 0
foreach macro [concat $accumulators $candidates] {
  lassign [box_um $macro] mx0 my0 mx1 my1
  set mx0 [expr {$mx0 - 1.9}]
  set my0 [expr {$my0 - 1.9}]
  set mx1 [expr {$mx1 + 1.9}]
  set my1 [expr {$my1 + 1.9}]
  foreach inst $cells {
    lassign [box_um $inst] cx0 cy0 cx1 cy1
    if {$cx0 < $mx1 && $cx1 > $mx0 && $cy0 < $my1 && $cy1 > $my0} {
      incr intruders
    }
  }
}
check keep_outs [expr {$intruders == 0}] "$intruders cells inside a macro keep-out"

# Check pin sides
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMax] >= [$die yMax]} { return north }
      if {[$box yMin] <= [$die yMin]} { return south }
      if {[$box xMin] <= [$die xMin]} { return west }
      if {[$box xMax] >= [$die xMax]} { return east }
    }
  }
  return none
}
set sides {
  post_* north clk north rst_n north
  result_* south apb_* south test_mode south scan_* south
  ring_in_* west ring_clk west ring_rst_n east
  ring_out_* east
}
set wrong {}
set counted 0
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_ports
  set name [$bterm getName]
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      incr counted
      set actual [pin_side $bterm]
      if {$actual ne $side} { lappend wrong "$name on $actual, planned $side" }
      break
    }
  }
}
check pin_sides [expr {[llength $wrong] == 0 && $counted == $signal_ports}] \
  "$counted ports checked[expr {[llength $wrong] ? ", [llength $wrong] wrong, first: [lindex $wrong 0]" : ""}]"

# Check the pin order
# Ring bit i sits at the same y on both edges, rising south to north in the
# order valid, tag, data. Postings rise west to east on the north edge and
# results on the south edge, each in bit order.
proc pin_center {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { return {} }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc bus_names {bases} {
  set names {}
  foreach base $bases {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {$name eq $base} {
        lappend bits [list -1 $name]
      } elseif {[string first "$base\[" $name] == 0 && [regexp {\[([0-9]+)\]$} $name -> index]} {
        lappend bits [list $index $name]
      }
    }
    foreach bit [lsort -integer -index 0 $bits] { lappend names [lindex $bit 1] }
  }
  return $names
}
proc check_order {label names axis} {
  set previous {}
  set bad {}
  foreach name $names {
    set center [pin_center $name]
    if {![llength $center]} { lappend bad "$name missing"; continue }
    set value [lindex $center [expr {$axis eq "x" ? 0 : 1}]]
    if {$previous ne "" && $value <= $previous} { lappend bad "$name out of order" }
    set previous $value
  }
  check $label [expr {[llength $names] > 0 && [llength $bad] == 0}] \
    "[llength $names] pins[expr {[llength $bad] ? ", [llength $bad] wrong, first: [lindex $bad 0]" : " in bit order"}]"
}
set ring_in [bus_names {ring_in_valid ring_in_tag ring_in_data}]
set ring_out [bus_names {ring_out_valid ring_out_tag ring_out_data}]
set unpaired {}
foreach in_name $ring_in out_name $ring_out {
  set a [pin_center $in_name]
  set b [pin_center $out_name]
  if {![llength $a] || ![llength $b] || [lindex $a 1] != [lindex $b 1]} { lappend unpaired "$in_name/$out_name" }
}
check ring_pairs [expr {[llength $ring_in] == 265 && [llength $ring_out] == 265 && [llength $unpaired] == 0}] \
  "[llength $ring_in] in, [llength $ring_out] out[expr {[llength $unpaired] ? ", [llength $unpaired] pairs at different y, first [lindex $unpaired 0]" : ", every pair at one y"}]"
check_order ring_order $ring_in y
check_order posting_order [bus_names {post_valid post_ready post_header post_last post_keep post_data}] x
check_order result_order [bus_names {result_valid result_ready result_last result_data}] x

# Check the clock pin is in the middle of the north edge
set clk_pin [lindex [[$block findBTerm clk] getBPins] 0]
set clk_box [lindex [$clk_pin getBoxes] 0]
set clk_x [expr {([$clk_box xMin] + [$clk_box xMax]) / 2 / $dbu}]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2 / $dbu}]
check clock_pin [expr {abs($clk_x - $die_middle) <= 2.0}] [format "clk at x %.2f, die middle %.2f" $clk_x $die_middle]

# Check routing layers in the flow settings
set signal_top [lindex $::platform_signal_layers end]
check signal_layers [expr {$signal_top eq "M7"}] "flow routes signals on $::platform_signal_layers"
check power_layers [expr {$::platform_power_layers eq {M8 M9}}] "flow puts straps on $::platform_power_layers"

# Check supply wires: straps on M8 and M9, rails on M1 and M2, only via pads between
set strap_layers {}
set stray {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    lappend stray "$net_name missing"
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      set length [expr {max([$box getDX], [$box getDY]) / $dbu}]
      if {$layer in {M8 M9}} {
        dict incr strap_layers $layer
      } elseif {$layer ni {M1 M2} && $length > 2.0} {
        lappend stray "$net_name $layer [format %.1f $length] um"
      }
    }
  }
}
check supply_layers [expr {[llength $stray] == 0 && [dict exists $strap_layers M8] && [dict exists $strap_layers M9]}] \
  "straps $strap_layers[expr {[llength $stray] ? ", stray: [lindex $stray 0]" : ""}]"

# Check port pins stay at or below the top signal layer
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > 7} { lappend high [$bterm getName] }
    }
  }
}
check pin_layers [expr {[llength $high] == 0}] "[llength $high] signal pins above M7"

if {$failures} {
  puts "CHECK_PLACED: FAIL ($failures checks failed)"
  exit 1
}
puts "CHECK_PLACED: PASS"
exit 0
