# Detailed route of the ECO's changed nets

source [file join [file dirname [info script]] common.tcl]
set start [clock seconds]
proc progress {message} {
  puts [format "eco route: %s (%d s)" $message [expr {[clock seconds] - $::start}]]
}

# Read the patched layout and the changed nets
foreach lef $::platform_lef {
  read_lef $lef
}
read_def $::env(ECO_ROUTE_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set in [open $::env(ECO_ROUTE_NETS) r]
set changed {}
foreach name [split [string trim [read $in]] \n] {
  if {$name eq ""} continue
  if {[$block findNet $name] eq "NULL"} {
    fail "eco route: changed net $name is not in $::env(ECO_ROUTE_DEF)"
  }
  dict set changed $name 1
}
close $in
progress "read $::env(ECO_ROUTE_DEF), [dict size $changed] changed nets"

# Read the offsets of a patch from the wire's own data
# The decoder's getRect is not reachable from Tcl. A patch is stored as one
# opcode (14) and three operands (11), each holding one offset.
proc patch_offsets {wire id} {
  set offsets {}
  foreach index [list $id [expr {$id + 1}] [expr {$id + 2}] [expr {$id + 3}]] expected {14 11 11 11} {
    if {([$wire getOpcode $index] & 31) != $expected} {
      fail "eco route: unexpected wire data at $index of [[$wire getNet] getName]"
    }
    lappend offsets [$wire getData $index]
  }
  return $offsets
}

# Hold every other net as obstructions
# Only the changed nets stay regular, because the router loads and checks
# every regular net of the block (26 GB and 16 minutes a pass on r11). Held
# wiring is not written as special wiring either. The router does not hold
# new wires to the corner spacing of special shapes, which left six faults on
# M2 and M3 in run r11, and it does hold them to that of obstructions. Shapes
# of nets with a non-default rule are widened by the rule's extra spacing,
# because an obstruction carries no rule of its own.
proc obstruct {layer x1 y1 x2 y2} {
  odb::dbObstruction_create $::block $layer $x1 $y1 $x2 $y2
  incr ::shapes
}

# Merge boxes of one layer that overlap along a common width
# The router does not merge obstructions into polygons, so the ends of a via's
# enclosure or a patch inside a wire would count as corners and line ends.
proc merge_runs {boxes axis} {
  set runs {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$axis eq "x"} {
      dict lappend runs [list $y1 $y2] [list $x1 $x2]
    } else {
      dict lappend runs [list $x1 $x2] [list $y1 $y2]
    }
  }
  set merged {}
  dict for {across spans} $runs {
    lassign $across a1 a2
    set spans [lsort -integer -index 0 $spans]
    lassign [lindex $spans 0] low high
    foreach span [lrange $spans 1 end] {
      lassign $span from to
      if {$from <= $high} {
        set high [expr {max($high, $to)}]
        continue
      }
      lappend merged [expr {$axis eq "x" ? [list $low $a1 $high $a2] : [list $a1 $low $a2 $high]}]
      lassign $span low high
    }
    lappend merged [expr {$axis eq "x" ? [list $low $a1 $high $a2] : [list $a1 $low $a2 $high]}]
  }
  return $merged
}

set decoder [odb::dbWireDecoder]
set held 0
set widened 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set rule [$net getNonDefaultRule]
    set metal {}
    $decoder begin $wire
    set started 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set box ""
      switch -- $opcode \
        $odb::dbWireDecoder_PATH {
          set layer [$decoder getLayer]
          set started 0
        } $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT {
          set layer [$decoder getLayer]
          lassign [$decoder getPoint] x y
          set started 1
        } $odb::dbWireDecoder_VWIRE {
          fail "eco route: virtual wire on [$net getName]"
        } $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
          lassign [$decoder getPoint] x y
          if {$started} {
            set rect [[$wire getShape [$decoder getJunctionId]] getBox]
            set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
          }
          set started 1
        } $odb::dbWireDecoder_VIA - $odb::dbWireDecoder_TECH_VIA {
          set shape [$wire getShape [$decoder getJunctionId]]
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          lassign [$shape getViaXY] x y
          foreach via_box [$via getBoxes] {
            set via_layer [$via_box getTechLayer]
            set via_rect [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
              [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
            if {[$via_layer getType] eq "ROUTING"} {
              dict lappend metal $via_layer $via_rect
            } else {
              obstruct $via_layer {*}$via_rect
            }
          }
          set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
          set started 1
        } $odb::dbWireDecoder_RECT {
          lassign [patch_offsets $wire [$decoder getJunctionId]] x1 y1 x2 y2
          set box [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        }
      if {$box ne ""} {
        dict lappend metal $layer $box
      }
    }
    dict for {layer boxes} $metal {
      set extra 0
      if {$rule ne "NULL"} {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
          set extra [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
        }
      }
      foreach box [merge_runs [merge_runs $boxes x] y] {
        lassign $box x1 y1 x2 y2
        obstruct $layer [expr {$x1 - $extra}] [expr {$y1 - $extra}] [expr {$x2 + $extra}] [expr {$y2 + $extra}]
      }
    }
    odb::dbWire_destroy $wire
    if {$rule ne "NULL"} { incr widened }
  }
  $net setSpecial
  incr held
}
progress "$held nets held as obstructions ($shapes shapes, $widened nets widened by their rule)"

# Read the global routes of the changed nets
read_guides $::env(ECO_ROUTE_GUIDES)
progress "read $::env(ECO_ROUTE_GUIDES)"

# Route the changed nets
set drc_report $::env(ECO_ROUTE_DRC)
file delete $drc_report
set_routing_layers -signal [join $::platform_signal_layers -] -clock [join $::platform_clock_layers -]
detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1
if {[catch {drt::detailed_route_num_drvs} markers]} {
  fail "eco route: no router marker count: $markers"
}
progress "$markers router markers"
if {$markers} {
  fail "eco route: $markers router markers, see $drc_report"
}

# Write the wiring of the changed nets
# Each line is a Tcl list of one decoder step, with names in place of
# database handles, so that the ECO session can encode it again.
array set opcode_name {
  0 path 1 junction 2 short 3 vwire 4 point 5 point_ext 6 via 7 tech_via
  8 rect 9 iterm 10 bterm 11 rule
}
set out [open $::env(ECO_ROUTE_WIRES) w]
set decoder [odb::dbWireDecoder]
set unrouted 0
dict for {name flag} $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      incr unrouted
      puts "unrouted changed net: $name"
    }
    continue
  }
  puts $out [list net $name]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {![info exists opcode_name($opcode)]} {
      fail "eco route: unknown wire opcode $opcode on $name"
    }
    set step $opcode_name($opcode)
    switch -- $step {
      path {
        set record [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      junction {
        set record [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      short {
        set record [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      vwire {
        set record [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      point {
        set record [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      }
      point_ext {
        set record [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      }
      via {
        set record [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
      }
      tech_via {
        set record [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
      }
      rect {
        set record [list rect {*}[patch_offsets $wire [$decoder getJunctionId]]]
      }
      iterm {
        set term [$decoder getITerm]
        set record [list iterm [[$term getInst] getName] [[$term getMTerm] getName]]
      }
      bterm {
        set record [list bterm [[$decoder getBTerm] getName]]
      }
      rule {
        set record [list rule [[[$decoder getRule] getNonDefaultRule] getName]]
      }
    }
    puts $out $record
  }
  puts $out [list end $name]
}
close $out
if {$unrouted} {
  fail "eco route: $unrouted changed nets left unrouted"
}
progress "wrote the wiring of [dict size $changed] changed nets to $::env(ECO_ROUTE_WIRES)"
