# Synthetic spare groups

proc fail {message} {
  puts "synthetic_spares: $message"
  puts "SYNTHETIC_SPARES: FAIL"
  exit 1
}

foreach name {SPARES_INPUT SPARES_OUTPUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set input_file [string trim $::env(SPARES_INPUT)]
set output_file [string trim $::env(SPARES_OUTPUT)]
if {![file isfile $input_file]} {
  fail "missing $input_file"
}

puts "synthetic_spares: reading $input_file"
if {[catch {read_db $input_file} message]} {
  fail "cannot read $input_file: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Group contents, in count and master
set group {
  2 SDFHx1 2 BUFx4f 2 BUFx2 2 INVx1 2 NAND2x1 2 NOR2x1
  1 AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1 NAND3x1 1 NOR3x1
  1 TIEHIx1 1 TIELOx1
}
foreach {count type} $group {
  set master [[ord::get_db] findMaster ${type}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    fail "no master ${type}_ASAP7_75t_L in $input_file"
  }
  dict set masters $type $master
}

# Collect the macro outlines
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Lay the grid over the core
# The grid is centred in the core, 9 by 6 sites at 30 um, and a site on a
# macro gets no group. On release 1.0 the two macros of the writer take
# four sites, which leaves 50 groups.
set pitch 30.0
set core {4.32 4.32 262.28 174.96}
lassign $core core_x0 core_y0 core_x1 core_y1
set columns [expr {int(ceil(($core_x1 - $core_x0) / $pitch))}]
set rows [expr {int(ceil(($core_y1 - $core_y0) / $pitch))}]
set x_start [expr {($core_x0 + $core_x1 - ($columns - 1) * $pitch) / 2.0}]
set y_start [expr {($core_y0 + $core_y1 - ($rows - 1) * $pitch) / 2.0}]
puts [format "synthetic_spares: grid of %d by %d sites at %.0f um from (%.2f, %.2f) um" $columns $rows $pitch $x_start $y_start]

# Place each group as a cluster of rows around its site
set row_height [expr {round(0.27 * $dbu)}]
set row_width [expr {round(4.0 * $dbu)}]
set groups 0
set cells 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round(($x_start + $column * $pitch) * $dbu)}]
    set y [expr {round(($y_start + $row * $pitch) * $dbu)}]
    set blocked 0
    foreach box $macros {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set blocked 1
      }
    }
    if {$blocked} {
      puts "synthetic_spares: site $column $row lies on a macro, no group"
      continue
    }
    set left [expr {$x - $row_width / 2}]
    set cursor $left
    set bottom [expr {$y - 2 * $row_height}]
    foreach {count type} $group {
      for {set index 0} {$index < $count} {incr index} {
        set master [dict get $masters $type]
        if {$cursor + [$master getWidth] > $left + $row_width} {
          set cursor $left
          incr bottom $row_height
        }
        set inst [odb::dbInst_create $block $master spare_${column}_${row}_${type}_${index}]
        if {$inst eq "NULL"} {
          fail "cannot create spare_${column}_${row}_${type}_${index}"
        }
        $inst setLocation $cursor $bottom
        $inst setPlacementStatus PLACED
        incr cursor [$master getWidth]
        incr cells
      }
    }
    incr groups
  }
}
puts "synthetic_spares: $groups groups, $cells spare cells"

write_db $output_file
puts "synthetic_spares: wrote $output_file"
puts "SYNTHETIC_SPARES: PASS"
