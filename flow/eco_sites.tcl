# Sites for ECO cells on a routed database

# Read the M1 and M2 shapes of one net's wire
proc eco_wire_shapes {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set layer ""
  set started 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $odb::dbWireDecoder_PATH {
        set layer [[$decoder getLayer] getName]
        set started 0
      } $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT {
        set layer [[$decoder getLayer] getName]
        set started 1
      } $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
        if {$started && $layer in {M1 M2}} {
          set rect [[$wire getShape [$decoder getJunctionId]] getBox]
          lappend shapes [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        set started 1
      } $odb::dbWireDecoder_VIA - $odb::dbWireDecoder_TECH_VIA {
        set shape [$wire getShape [$decoder getJunctionId]]
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          set box_layer [[$box getTechLayer] getName]
          if {$box_layer in {M1 M2}} {
            lappend shapes [list $box_layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$bottom eq $layer ? [[$via getTopLayer] getName] : $bottom}]
        set started 1
      }
  }
  return $shapes
}

# Collect the wiring that the ECO holds
# Nets of the cells being placed are left out, since their wires are
# removed and routed again. M2 shapes are filed by the M2 tracks whose
# V1 landing they would crowd, each with its net.
proc eco_held_wiring {block free_nets} {
  set ::eco_m1 {}
  set ::eco_m2 {}
  set tech_m2 [[ord::get_db_tech] findLayer M2]
  set ::eco_m2_tracks {}
  foreach grid [$block getTrackGrids] {
    if {[$grid getTechLayer] eq $tech_m2} {
      set ::eco_m2_tracks [lsort -integer -unique [$grid getGridY]]
    }
  }
  if {![llength $::eco_m2_tracks]} {
    fail "eco sites: no M2 tracks"
  }
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $free_nets [$net getName]]} continue
    set name [$net getName]
    foreach shape [eco_wire_shapes [$net getWire]] {
      lassign $shape layer x1 y1 x2 y2
      incr count
      if {$layer eq "M1"} {
        lappend ::eco_m1 [list $x1 $y1 $x2 $y2]
        continue
      }
      foreach track [eco_tracks_near $y1 $y2] {
        dict lappend ::eco_m2 $track [list $x1 $x2 $name $y1 $y2]
      }
    }
  }
  return $count
}

# List the M2 tracks whose landing lies within spacing of a shape
# A V1 landing is 18 nm tall on its track, and M2 needs 18 nm of space.
proc eco_tracks_near {y1 y2} {
  set tracks {}
  set index [expr {max(0, [lsearch -integer -sorted -bisect $::eco_m2_tracks [expr {$y1 - 27}]])}]
  foreach track [lrange $::eco_m2_tracks $index end] {
    if {$track - 27 >= $y2} break
    if {$track + 27 > $y1} {
      lappend tracks $track
    }
  }
  return $tracks
}

# Name the access class of a placed cell
# pin_access gives every cell of one master, orientation and offset to the
# M1 and M2 tracks the same access points.
proc eco_access_class {inst} {
  set box [$inst getBBox]
  set index [expr {max(0, [lsearch -integer -sorted -bisect $::eco_m2_tracks [$box yMin]])}]
  set offsets {}
  foreach track [lrange $::eco_m2_tracks $index end] {
    if {$track > [$box yMax]} break
    if {$track >= [$box yMin]} {
      lappend offsets [expr {$track - [$box yMin]}]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getOrient] [expr {[$box xMin] % 36}] $offsets]
}

# Learn the preferred access points of every class after pin_access
proc eco_learn_access {block} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set class [eco_access_class $inst]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
      set key [list $class [[$iterm getMTerm] getName]]
      if {[dict exists $::eco_access $key]} continue
      set points {}
      foreach point [$iterm getPrefAccessPoints] {
        lappend points [$point getPoint]
      }
      if {[llength $points]} {
        dict set ::eco_access $key $points
      }
    }
  }
}

# List the M2 shapes of a master, pins and obstructions alike, each with its kind
# Flops and clock gates carry M2 inside, on the same tracks as routing.
proc eco_master_m2 {master} {
  if {[info exists ::eco_master_m2($master)]} {
    return $::eco_master_m2($master)
  }
  set boxes {}
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M2"} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] obstruction]
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] pin]
        }
      }
    }
  }
  set ::eco_master_m2($master) $boxes
  return $boxes
}

# Tell whether a cell's own M2 comes too close to held M2
# A held wire crossing the cell on one of those tracks would short to it.
# Pin and obstruction shapes are fixed, as the held wiring is in the ECO
# route, and the router checks no pair of fixed shapes: so the site must keep
# them apart. On the shape's own tracks a held shape needs the 31 nm
# end-to-end spacing. A pin shape also needs the 20 nm convex-corner spacing
# of M2 from a held shape on a neighbouring track (18 nm apart), which it
# lacks when their spans lie 0 to 19 nm apart along the track: run r15's ECO 1
# left one such fault, a held via landing ending 9 nm short of a new flop's
# D pin. Sign-off does not hold a cell's obstructions to that rule: the
# routed release 1.0 of run r15 has three flops whose M2 obstruction ends
# 13 to 16 nm from a wire on the next track, and passes.
proc eco_m2_crossed {inst} {
  set box [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  foreach shape [eco_master_m2 [$inst getMaster]] {
    lassign $shape x1 y1 x2 y2 kind
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
    }
    set x1 [expr {[$box xMin] + $x1}]
    set x2 [expr {[$box xMin] + $x2}]
    set y1 [expr {[$box yMin] + $y1}]
    set y2 [expr {[$box yMin] + $y2}]
    foreach track [eco_tracks_near [expr {$y1 - 20}] [expr {$y2 + 20}]] {
      if {![dict exists $::eco_m2 $track]} continue
      foreach held [dict get $::eco_m2 $track] {
        lassign $held held_x1 held_x2 held_net held_y1 held_y2
        set gap_y [expr {max($held_y1 - $y2, $y1 - $held_y2)}]
        if {$gap_y < 18} {
          if {$held_x1 < $x2 + 31 && $held_x2 > $x1 - 31} {
            return 1
          }
        } elseif {$gap_y < 20 && $kind eq "pin"} {
          set gap_x [expr {max($held_x1 - $x2, $x1 - $held_x2)}]
          if {$gap_x >= 0 && $gap_x < 20} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# List the pins of a cell whose V1 landing lies under held M2
# The router reaches a pin at the access point that pin_access prefers, and
# shorts the pin to a held wire that covers it. With learned set, the points
# come from the cell's class, and a pin of an unknown class counts as clear
# until the next pin_access. A landing is the via's 28 nm M2 enclosure,
# crowded when a held M2 shape of another net comes within the 31 nm
# end-of-line spacing along the track.
proc eco_crowded_pins {inst learned} {
  set crowded {}
  lassign [$inst getOrigin] origin_x origin_y
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    fail "eco sites: [$inst getName] has orientation $orient"
  }
  if {[eco_m2_crossed $inst]} {
    lappend crowded "M2 inside"
  }
  set class [eco_access_class $inst]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {$learned} {
      if {![dict exists $::eco_access [list $class $pin]]} continue
      set points [dict get $::eco_access [list $class $pin]]
    } else {
      set points {}
      foreach point [$iterm getPrefAccessPoints] {
        lappend points [$point getPoint]
      }
      if {![llength $points]} {
        lappend crowded $pin
        continue
      }
    }
    foreach point $points {
      lassign $point x y
      set x [expr {$orient in {MY R180} ? $origin_x - $x : $origin_x + $x}]
      set y [expr {$orient in {MX R180} ? $origin_y - $y : $origin_y + $y}]
      if {![dict exists $::eco_m2 $y]} continue
      foreach held [dict get $::eco_m2 $y] {
        lassign $held held_x1 held_x2 held_net
        if {$held_net ne [$net getName] && $held_x1 < $x + 14 + 31 && $held_x2 > $x - 14 - 31} {
          lappend crowded $pin
          break
        }
      }
    }
  }
  return [lsort -unique $crowded]
}

# Legalize ECO cells on free sites
# Held M1 wiring becomes placement blockages, because a new pin would short
# it. A cell whose own M2 meets held M2, or with a pin whose access point
# lies under held M2, is blocked where it stands and placed again, judged by the access points learned from
# the last pin_access, which runs again once every cell is clear. Every
# other cell stays locked. Returns the number of cells placed again.
proc eco_legalize {block movable {rounds 40} {access_runs 6}} {
  set blockages {}
  foreach box $::eco_m1 {
    lappend blockages [odb::dbBlockage_create $block {*}$box]
  }
  set is_movable {}
  foreach inst $movable {
    dict set is_movable $inst 1
  }
  set statuses {}
  foreach inst [$block getInsts] {
    if {[dict exists $is_movable $inst]} continue
    lappend statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  set_routing_layers -signal [join $::platform_signal_layers -] -clock [join $::platform_clock_layers -]
  set ::eco_access {}
  set failed ""
  set replaced 0
  set runs 0
  set pending $movable
  set learned 0
  set clear 0
  for {set round 1} {$round <= $rounds} {incr round} {
    if {[catch {detailed_placement} message]} {
      set failed "detailed placement: $message"
      break
    }
    if {!$learned} {
      pin_access
      incr runs
      eco_learn_access $block
      set pending $movable
    }
    set crowded {}
    foreach inst $pending {
      set short [eco_crowded_pins $inst $learned]
      if {[llength $short]} {
        lappend crowded $inst
        set box [$inst getBBox]
        puts "eco sites: [$inst getName] has [join $short {, }] under held M2 at ([$box xMin] [$box yMin]), placed again"
        lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $inst setPlacementStatus PLACED
      } else {
        $inst setPlacementStatus LOCKED
      }
    }
    puts "eco sites: round $round, [llength $crowded] of [llength $pending] cells placed again ([expr {$learned ? {learned} : {pin_access}}] access points)"
    incr replaced [llength $crowded]
    set pending $crowded
    if {![llength $pending]} {
      if {!$learned} {
        set clear 1
        break
      }
      if {$runs >= $access_runs} {
        set failed "access points still unconfirmed after $runs runs of pin_access"
        break
      }
      set learned 0
      continue
    }
    set learned 1
  }
  clear_pin_access
  if {$failed eq "" && !$clear} {
    set failed "[llength $pending] cells with pins under held M2 after $rounds rounds"
  }

  # Check the blocked M1 wiring
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set by_row {}
  foreach box $::eco_m1 {
    lassign $box x1 y1 x2 y2
    for {set row [expr {$y1 / $row_height}]} {$row <= ($y2 - 1) / $row_height} {incr row} {
      dict lappend by_row $row $box
    }
  }
  set over 0
  foreach inst $movable {
    set cell [$inst getBBox]
    set row [expr {[$cell yMin] / $row_height}]
    if {![dict exists $by_row $row]} continue
    foreach box [dict get $by_row $row] {
      lassign $box x1 y1 x2 y2
      if {[$cell xMin] < $x2 && $x1 < [$cell xMax] && [$cell yMin] < $y2 && $y1 < [$cell yMax]} {
        incr over
        puts "eco sites: [$inst getName] stands on held M1 wiring at $box"
      }
    }
  }
  if {$failed eq "" && $over} {
    set failed "$over cells stand on held M1 wiring"
  }

  # Restore the placement status
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $movable {
    $inst setPlacementStatus PLACED
  }
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  if {$failed ne ""} {
    error $failed
  }
  return $replaced
}
