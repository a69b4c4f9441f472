# Spare cell groups

# The groups stand on a fixed grid over the standard-cell rows, each moved to
# the nearest row site outside the macro halos and the pin keep-outs. Every
# input is tied to the group's own tie cells and no output is connected.
# Gates and ties are don't-touch. Flops stay free, because a don't-touch flop
# stops the tree builder, and their clock pins join the ungated clk net so
# that the tree takes them as sinks.
set spare_pitch 30.0
set spare_reach 25.0
set spare_keep_out 5.0
set spare_cluster_width 4.32
set spare_vt L

# Register-heavy units
# A group holds one flop more for every 30 of their flops within its reach
# (eight at most), and more buffers and gates beside 100 or more.
set register_units {^(u_bridge\.|bridge_|u_query\.|u_crossbar\.gen_queue)}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Collect the pin keep-outs
# Each port's buffer stands beside its pin at the core edge.
set keep_outs {}
foreach bterm [$block getBTerms] {
  lassign [$bterm getFirstPinLocation] ok px py
  if {!$ok} continue
  set px [expr {min(max($px / double($dbu), $core_x0), $core_x1)}]
  set py [expr {min(max($py / double($dbu), $core_y0), $core_y1)}]
  lappend keep_outs [list [expr {$px - $spare_keep_out}] [expr {$py - $spare_keep_out}] \
    [expr {$px + $spare_keep_out}] [expr {$py + $spare_keep_out}]]
}

# Cut a span list by an interval
proc cut_spans {spans x0 x1} {
  set result {}
  foreach span $spans {
    lassign $span a b
    if {$x1 <= $a || $x0 >= $b} {
      lappend result $span
      continue
    }
    if {$x0 > $a} { lappend result [list $a $x0] }
    if {$x1 < $b} { lappend result [list $x1 $b] }
  }
  return $result
}

# Build the free spans of every row
# Rows are already cut around the macros and their halos.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  set spans [list [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]]
  set open $spans
  foreach box $keep_outs {
    lassign $box kx0 ky0 kx1 ky1
    if {$y1 <= $ky0 || $y0 >= $ky1} continue
    set open [cut_spans $open $kx0 $kx1]
  }
  lappend rows [list [expr {($y0 + $y1) / 2}] $spans $open $row]
}
set rows [lsort -real -index 0 $rows]

# Find the nearest allowed point to a grid point
proc nearest_open {rows x y limit} {
  set best {}
  foreach entry $rows {
    lassign $entry ry spans open
    set dy [expr {abs($ry - $y)}]
    if {$dy > $limit} continue
    foreach span $open {
      lassign $span a b
      if {$b - $a < $::spare_cluster_width} continue
      set half [expr {$::spare_cluster_width / 2}]
      set cx [expr {min(max($x, $a + $half), $b - $half)}]
      set distance [expr {hypot($cx - $x, $dy)}]
      if {$distance <= $limit && (![llength $best] || $distance < [lindex $best 0])} {
        set best [list $distance $cx $ry]
      }
    }
  }
  return $best
}

# Lay the grid and move each point to the rows
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch))}]
set grid_rows [expr {int(ceil(($core_y1 - $core_y0) / $spare_pitch))}]
set x_step [expr {($core_x1 - $core_x0) / $columns}]
set y_step [expr {($core_y1 - $core_y0) / $grid_rows}]
set groups {}
for {set r 0} {$r < $grid_rows} {incr r} {
  for {set c 0} {$c < $columns} {incr c} {
    set gx [expr {$core_x0 + ($c + 0.5) * $x_step}]
    set gy [expr {$core_y0 + ($r + 0.5) * $y_step}]
    set point [nearest_open $rows $gx $gy [expr {$spare_pitch / 2}]]
    if {![llength $point]} {
      puts "spares: grid point $c $r has no open row within [expr {$spare_pitch / 2}] um"
      continue
    }
    lassign $point moved px py
    set duplicate 0
    foreach group $groups {
      if {hypot([lindex $group 2] - $px, [lindex $group 3] - $py) < $spare_pitch / 3} { set duplicate 1 }
    }
    if {$duplicate} {
      puts "spares: grid point $c $r falls on another group"
      continue
    }
    lappend groups [list $c $r $px $py]
  }
}

# Count register-heavy flops around each group
set unit_flops {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || ![regexp $register_units [$inst getName]]} continue
  set box [$inst getBBox]
  lappend unit_flops [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
puts "spares: [llength $unit_flops] flops in the register-heavy units"

# Find the free run of sites for a cell in a group
proc place_in_rows {rows inst px py width slots} {
  upvar $slots used
  set order [lsort -real -index 0 [lmap entry $rows {list [expr {abs([lindex $entry 0] - $py)}] $entry}]]
  foreach item $order {
    lassign [lindex $item 1] ry spans open row
    if {abs($ry - $py) > 4.0} break
    foreach span $open {
      lassign $span a b
      if {$px < $a - 2.0 || $px > $b + 2.0} continue
      set half [expr {$::spare_cluster_width / 2}]
      set left [expr {max($a, min($px - $half, $b - $::spare_cluster_width))}]
      set key [format %.3f $ry]
      set start [expr {[dict exists $used $key] ? [dict get $used $key] : $left}]
      if {$start + $width > $left + $::spare_cluster_width + 1.5 || $start + $width > $b} continue
      set site [expr {[[$row getSite] getWidth] / double($::dbu)}]
      set row_x0 [expr {[[$row getBBox] xMin] / double($::dbu)}]
      set x [expr {$row_x0 + ceil(($start - $row_x0) / $site - 1e-6) * $site}]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {round($x * $::dbu)}] [[$row getBBox] yMin]
      $inst setPlacementStatus PLACED
      dict set used $key [expr {$x + $width}]
      return 1
    }
  }
  return 0
}

# Create the groups
set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} {
  fail "spares: the clk port has no net"
}
set type_count {}
set ::spare_held {}
set spare_area 0.0
set register_groups 0
set group_points {}
foreach group $groups {
  lassign $group c r px py
  set nearby 0
  foreach flop $unit_flops {
    if {hypot([lindex $flop 0] - $px, [lindex $flop 1] - $py) <= $spare_reach} { incr nearby }
  }
  set flops [expr {min(8, 1 + $nearby / 30)}]
  set buffers [expr {min(4, 1 + $nearby / 100)}]
  set extra [expr {$nearby >= 100}]
  set mix [list SDFHx1 $flops BUFx4f $buffers BUFx2 $buffers INVx1 [expr {2 + 2 * $extra}] \
    NAND2x1 [expr {2 + $extra}] NOR2x1 [expr {2 + $extra}] AOI21x1 [expr {1 + $extra}] OAI21x1 [expr {1 + $extra}] \
    AOI22x1 1 OAI22x1 1 NAND3x1 1 NOR3x1 1]
  set kind [expr {$extra ? "register" : "standard"}]
  incr register_groups $extra
  lappend group_points [list $c $r $px $py $kind $nearby]

  # Tie cells and their nets
  set used {}
  set ties {}
  foreach {type pin side} {TIEHIx1 H hi TIELOx1 L lo} {
    set master [$db findMaster ${type}_ASAP7_75t_$spare_vt]
    set inst [odb::dbInst_create $block $master spare_${c}_${r}_${type}_0]
    set net [odb::dbNet_create $block spare_${c}_${r}_tie_$side]
    [$inst findITerm $pin] connect $net
    lappend ::spare_held $inst
    dict set ties $side $net
    if {![place_in_rows $rows $inst $px $py [expr {[$master getWidth] / double($dbu)}] used]} {
      fail "spares: no room for [$inst getName]"
    }
    dict incr type_count $type
    set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }

  # Logic cells and flops
  # Flops, buffers and inverters take the tie-low net, other gates the tie-high.
  foreach {type count} $mix {
    set master [$db findMaster ${type}_ASAP7_75t_$spare_vt]
    if {$master eq "NULL"} {
      fail "spares: no master ${type}_ASAP7_75t_$spare_vt"
    }
    set flop [$master isSequential]
    set side [expr {$flop || [regexp {^(BUF|INV)} $type] ? "lo" : "hi"}]
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $master spare_${c}_${r}_${type}_$i]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {$flop && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect [dict get $ties $side]
        }
      }
      if {!$flop} { lappend ::spare_held $inst }
      if {![place_in_rows $rows $inst $px $py [expr {[$master getWidth] / double($dbu)}] used]} {
        fail "spares: no room for [$inst getName]"
      }
      dict incr type_count $type
      set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    }
  }
}

# Hold the gates and ties
# global_connect passes over don't-touch cells, so supplies are joined first.
connect_supplies
foreach inst $::spare_held {
  $inst setDoNotTouch 1
}
foreach side {hi lo} {
  foreach group $groups {
    set net [$block findNet spare_[lindex $group 0]_[lindex $group 1]_tie_$side]
    $net setDoNotTouch 1
  }
}

# Measure the reach of the groups
# Every row is sampled each micron along its spans.
set worst 0.0
set worst_at {}
foreach entry $rows {
  lassign $entry ry spans
  foreach span $spans {
    lassign $span a b
    for {set x [expr {$a + 0.5}]} {$x < $b} {set x [expr {$x + 1.0}]} {
      set nearest 1e9
      foreach point $group_points {
        set distance [expr {hypot([lindex $point 2] - $x, [lindex $point 3] - $ry)}]
        if {$distance < $nearest} { set nearest $distance }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_at [list $x $ry]
      }
    }
  }
}

# Report the groups
set ::spare_area $spare_area
set out [open $::report_dir/spares.txt w]
puts $out "groups [llength $group_points]"
puts $out "register_groups $register_groups"
puts $out [format "spare_area_um2 %.2f" $spare_area]
puts $out [format "farthest_site_um %.2f at %.2f %.2f" $worst {*}$worst_at]
foreach type [lsort [dict keys $type_count]] {
  puts $out "cells $type [dict get $type_count $type]"
}
foreach point $group_points {
  lassign $point c r px py kind nearby
  puts $out [format "group %d %d %.2f %.2f %s %d" $c $r $px $py $kind $nearby]
}
close $out
puts [format "spares: %d groups (%d with the register mix), %.1f um2, every site within %.1f um of a group" \
  [llength $group_points] $register_groups $spare_area $worst]
