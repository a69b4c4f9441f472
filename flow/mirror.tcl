# Cell mirroring

source [file join [file dirname [info script]] common.tcl]
load_libraries
read_db $::env(MIRROR_INPUT)

# Measure the x span of a net's pins
proc pin_span {pins} {
  upvar #0 ::mirror_pin_x pin_x
  set low [set high $pin_x([lindex $pins 0])]
  foreach pin $pins {
    set x $pin_x($pin)
    if {$x < $low} { set low $x } elseif {$x > $high} { set high $x }
  }
  return [list $low $high]
}

# Mirror cells about their vertical axis where that shortens their nets
# optimize_mirroring's result follows where the nets sit in memory, which
# moves with the length of the paths and environment the session starts with,
# so builds in different directories mirrored different cells. Cells are
# taken here in name order instead and flipped only when their nets get
# strictly shorter.
proc mirror_cells {} {
  upvar #0 ::mirror_pin_x pin_x
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Record the pins and span of each signal net
  set net_pins {}
  set total 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} continue
      set pin_x($iterm) $x
      lappend pins $iterm
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] ok x y
      if {!$ok} continue
      set pin_x($bterm) $x
      lappend pins $bterm
      lappend ys $y
    }
    if {[llength $pins] < 2} continue
    dict set net_pins $net $pins
    set span($net) [pin_span $pins]
    set ys [lsort -integer $ys]
    incr total [expr {[lindex $span($net) 1] - [lindex $span($net) 0] + [lindex $ys end] - [lindex $ys 0]}]
  }
  set before $total

  # List the movable cells by name, with their pins on each net
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] ne "PLACED" || [$master isBlock] || ![$master getSymmetryY]} continue
    set own {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $net_pins $net] || ![info exists pin_x($iterm)]} continue
      dict lappend own $net $iterm
    }
    if {[dict size $own]} {
      set box [$inst getBBox]
      lappend cells [list [$inst getName] [expr {[$box xMin] + [$box xMax]}] $own]
    }
  }
  set cells [lsort -index 0 $cells]

  # Flip each cell whose nets get strictly shorter, until a pass flips none
  # A flip moves pins in x only. A net's new span comes from its cached span
  # unless the cell has a pin on the span's edge, so that the clock net before
  # its tree, with thousands of pins, is not scanned once for each cell on it.
  set flipped {}
  set pass 0
  set count 1
  while {$count} {
    incr pass
    set count 0
    foreach cell $cells {
      lassign $cell name axis own
      set gain 0
      set spans {}
      dict for {net pins} $own {
        lassign $span($net) low high
        set edge 0
        set new_low $high
        set new_high $low
        foreach pin $pins {
          set x $pin_x($pin)
          if {$x == $low || $x == $high} { set edge 1 }
          set x [expr {$axis - $x}]
          if {$x < $new_low} { set new_low $x }
          if {$x > $new_high} { set new_high $x }
        }
        if {$edge} {
          foreach pin $pins { set pin_x($pin) [expr {$axis - $pin_x($pin)}] }
          lassign [pin_span [dict get $net_pins $net]] new_low new_high
          foreach pin $pins { set pin_x($pin) [expr {$axis - $pin_x($pin)}] }
        } else {
          set new_low [expr {min($low, $new_low)}]
          set new_high [expr {max($high, $new_high)}]
        }
        incr gain [expr {$high - $low - $new_high + $new_low}]
        lappend spans $net [list $new_low $new_high]
      }
      if {$gain <= 0} continue
      dict for {net pins} $own {
        foreach pin $pins { set pin_x($pin) [expr {$axis - $pin_x($pin)}] }
      }
      foreach {net new} $spans { set span($net) $new }
      incr total [expr {-$gain}]
      dict incr flipped $name
      incr count
    }
    puts "mirror: pass $pass flipped $count cells"
  }

  # Set the new orientations, keeping each cell's box in place
  # setOrient turns a cell about its origin, so its location is set again.
  set mirrored 0
  dict for {name flips} $flipped {
    if {$flips % 2 == 0} continue
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
    $inst setLocation $x $y
    incr mirrored
  }
  puts [format "mirror: %d cells mirrored, HPWL %.1f um before, %.1f um after" \
    $mirrored [expr {double($before) / $dbu}] [expr {double($total) / $dbu}]]
}

# Mirror and check
mirror_cells
check_placement -verbose
connect_supplies
write_db $::env(MIRROR_OUTPUT)
