# Spare groups for the scan tests

source $::env(PLATFORM_DIR)/platform.tcl
suppress_message STA 1212
read_db $::env(SPARE_INPUT)
foreach lib $::platform_lib(SS) {
  read_liberty $lib
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
puts "add_spares: read $::env(SPARE_INPUT)"

# Keep the spares of a database that has them
# The flow's own groups are named on a grid of the same pitch, so the names
# given here would clash with theirs.
set existing 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr existing
  }
}
if {$existing} {
  write_db $::env(SPARE_OUTPUT)
  puts "add_spares: $existing spare cells already placed, wrote $::env(SPARE_OUTPUT) unchanged"
  exit
}

# Classify buffers and inverters from Liberty
set repeaters {}
foreach cell [get_lib_cells *] {
  if {[$cell is_buffer]} {
    dict set repeaters [get_name $cell] buffer
  } elseif {[$cell is_inverter]} {
    dict set repeaters [get_name $cell] inverter
  }
}

# Trace a clock pin back through buffers and inverters
# Returns the port name, or an empty name when a clock gate or any other
# cell stands in the way, and the inversion count.
proc clock_port {iterm} {
  set inversions 0
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list "" $inversions]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL"} {
      return [list "" $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![dict exists $::repeaters $master]} {
      return [list "" $inversions]
    }
    if {[dict get $::repeaters $master] eq "inverter"} {
      incr inversions
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        set iterm $pin
      }
    }
  }
  return [list "" $inversions]
}

# Collect the scan flops with their centres
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match SDFH* [$master getName]] || [string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  lappend scan_flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the clock net of the nearest ungated clk flop
# Before the tree this is the net of the clk port itself.
proc leaf_net {x y} {
  set by_distance [lsort -integer -index 0 [lmap flop $::scan_flops {
    list [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}] [lindex $flop 0]
  }]]
  foreach item $by_distance {
    set clock_pin [[lindex $item 1] findITerm CLK]
    lassign [clock_port $clock_pin] port inversions
    if {$port eq "clk" && $inversions % 2 == 0} {
      return [$clock_pin getNet]
    }
  }
  error "add_spares: no ungated clk flop found"
}

# Remove the fill
# A final database is filled to the last site, so the fill comes out before
# the spares go in and is put back after legalization.
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    dict set fillers [$master getName] 1
  }
}
if {[dict size $fillers]} {
  remove_fillers
  puts "add_spares: removed the fill ([dict size $fillers] masters)"
}

# Find the row under a point
proc row_at {x y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  error "add_spares: no row at [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] um"
}

# Create the groups
# Grid cells are 30 um a side from the core corner, and the three groups
# chosen stand in open rows away from the macros.
set pitch 30.0
set core [$block getCoreArea]
set mix {SDFHx1 3 BUFx2 1 INVx1 1 NAND2x1 1 NOR2x1 1 AOI21x1 1}
set held {}
foreach {column grid_row} {2 1 6 1 4 5} {
  set x [expr {round([$core xMin] + ($column + 0.5) * $pitch * $dbu)}]
  set y [expr {round([$core yMin] + ($grid_row + 0.5) * $pitch * $dbu)}]
  set row [row_at $x $y]
  set row_y [[$row getBBox] yMin]
  set start_x $x
  set clock_net [leaf_net $x $y]
  set prefix spare_${column}_${grid_row}

  # Place the ties and connect their nets
  set ties {}
  foreach {type pin side} {TIEHIx1 H hi TIELOx1 L lo} {
    set inst [odb::dbInst_create $block [$db findMaster ${type}_ASAP7_75t_L] ${prefix}_${type}_0]
    set net [odb::dbNet_create $block ${prefix}_tie_$side]
    [$inst findITerm $pin] connect $net
    lappend held $inst $net
    dict set ties $side $net
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }

  # Place the flops and gates
  # Flops, buffers and inverters take the tie-low net, other gates the
  # tie-high net.
  foreach {type count} $mix {
    set master [$db findMaster ${type}_ASAP7_75t_L]
    set flop [$master isSequential]
    set side [expr {$flop || [regexp {^(BUF|INV)} $type] ? "lo" : "hi"}]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_${type}_$index]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {$flop && [[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect [dict get $ties $side]
        }
      }
      if {!$flop} {
        lappend held $inst
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $row_y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
    }
  }
  puts "add_spares: group $prefix at [format {%.2f %.2f} [expr {$start_x / double($dbu)}] [expr {$row_y / double($dbu)}]] um, clock on [$clock_net getName]"
}

# Connect the supplies, then hold the gates and ties
# Global connection skips a don't-touch cell, so the supplies go on first.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach object $held {
  $object setDoNotTouch 1
}

# Legalize and fill again
detailed_placement
check_placement -verbose
if {[dict size $fillers]} {
  filler_placement [dict keys $fillers]
  puts "add_spares: rows filled again"
}

write_db $::env(SPARE_OUTPUT)
puts "add_spares: wrote $::env(SPARE_OUTPUT)"
