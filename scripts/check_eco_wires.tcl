# ECO wire check
# Usage: CHECK_INPUT=8_route.odb CHECK_OUTPUT=8_eco.odb CHECK_DRC=reports/eco_route_drc.rpt \
#   [CHECK_REPORT=reports/eco_wires.txt] openroad -exit -no_splash scripts/check_eco_wires.tcl

proc fail {message} {
  puts "check_eco_wires: $message"
  puts "CHECK_ECO_WIRES: FAIL"
  exit 1
}

foreach name {CHECK_INPUT CHECK_OUTPUT CHECK_DRC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "no file given in $name"
  }
  if {![file exists $::env($name)]} {
    fail "missing $::env($name)"
  }
}
set report_file ""
if {[info exists ::env(CHECK_REPORT)]} {
  set report_file $::env(CHECK_REPORT)
}

# Read both databases
puts "check_eco_wires: reading $::env(CHECK_INPUT)"
if {[catch {read_db $::env(CHECK_INPUT)} message]} {
  fail "cannot read $::env(CHECK_INPUT): $message"
}
set input_block [ord::get_db_block]
puts "check_eco_wires: reading $::env(CHECK_OUTPUT)"
set output_db [odb::dbDatabase_create]
if {[catch {odb::read_db $output_db $::env(CHECK_OUTPUT)} message]} {
  fail "cannot read $::env(CHECK_OUTPUT): $message"
}
set output_block [[$output_db getChip] getBlock]

# Read the offsets of a patch from the wire's own data
# The decoder's getRect is not reachable from Tcl. A patch is stored as one
# opcode (14) and three operands (11), each holding one offset.
proc patch_offsets {wire id} {
  set offsets {}
  foreach index [list $id [expr {$id + 1}] [expr {$id + 2}] [expr {$id + 3}]] expected {14 11 11 11} {
    if {([$wire getOpcode $index] & 31) != $expected} {
      fail "unexpected wire data at $index of [[$wire getNet] getName]"
    }
    lappend offsets [$wire getData $index]
  }
  return $offsets
}

# Spell out a wire step by step, with names for handles
proc wire_text {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set text {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $odb::dbWireDecoder_PATH {
        lappend text path [[$decoder getLayer] getName] [$decoder getWireType]
      } $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
        lappend text junction $opcode [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]
      } $odb::dbWireDecoder_POINT {
        lappend text point {*}[$decoder getPoint]
      } $odb::dbWireDecoder_POINT_EXT {
        lappend text point {*}[$decoder getPoint_ext]
      } $odb::dbWireDecoder_VIA {
        lappend text via [[$decoder getVia] getName]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend text via [[$decoder getTechVia] getName]
      } $odb::dbWireDecoder_RECT {
        lappend text rect {*}[patch_offsets $wire [$decoder getJunctionId]]
      } $odb::dbWireDecoder_ITERM {
        set term [$decoder getITerm]
        lappend text iterm [[$term getInst] getName]/[[$term getMTerm] getName]
      } $odb::dbWireDecoder_BTERM {
        lappend text bterm [[$decoder getBTerm] getName]
      } $odb::dbWireDecoder_RULE {
        lappend text rule [[[$decoder getRule] getNonDefaultRule] getName]
      } default {
        fail "unknown wire opcode $opcode on [[$wire getNet] getName]"
      }
  }
  return $text
}

# Spell out the special wiring of a net
proc special_text {net} {
  set text {}
  foreach swire [$net getSWires] {
    lappend text swire [$swire getWireType]
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lappend text via [$via getName] {*}[$box getViaXY]
      } else {
        lappend text box [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]
      }
    }
  }
  return $text
}

# Collect cells, pins and wiring of one database
proc collect {block} {
  set cells {}
  set fill {}
  foreach inst [$block getInsts] {
    set record [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
    if {[[$inst getMaster] isFiller]} {
      dict set fill $record 1
    } else {
      dict set cells [$inst getName] $record
    }
  }
  set nets {}
  foreach net [$block getNets] {
    set terms {}
    if {![$net isSpecial]} {
      foreach iterm [$net getITerms] {
        lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    set wire [$net getWire]
    set text [expr {$wire eq "NULL" ? "" : [wire_text $wire]}]
    dict set nets [$net getName] [list [$net isSpecial] [lsort $terms] $text [special_text $net]]
  }
  return [list $cells $fill $nets]
}
set start [clock seconds]
lassign [collect $input_block] input_cells input_fill input_nets
puts "check_eco_wires: [dict size $input_nets] nets in the input ([expr {[clock seconds] - $start}] s)"
lassign [collect $output_block] output_cells output_fill output_nets
puts "check_eco_wires: [dict size $output_nets] nets in the output ([expr {[clock seconds] - $start}] s)"

# Find the changed cells
set changed_cells {}
dict for {name record} $output_cells {
  if {![dict exists $input_cells $name] || [dict get $input_cells $name] ne $record} {
    dict set changed_cells $name 1
  }
}
dict for {name record} $input_cells {
  if {![dict exists $output_cells $name]} { dict set changed_cells $name 1 }
}

# Count fill cells by place, because filler_placement numbers them afresh
set fill_changed 0
foreach {fill other} [list $output_fill $input_fill $input_fill $output_fill] {
  dict for {record flag} $fill {
    if {![dict exists $other $record]} { incr fill_changed }
  }
}

# Find the nets that are new, removed, rewired or on a changed cell
set touched {}
foreach {nets other} [list $output_nets $input_nets $input_nets $output_nets] {
  dict for {name record} $nets {
    if {![dict exists $other $name] || [lindex [dict get $other $name] 1] ne [lindex $record 1]} {
      dict set touched $name 1
    }
    foreach term [lindex $record 1] {
      if {[dict exists $changed_cells [lindex [split $term /] 0]]} {
        dict set touched $name 1
      }
    }
  }
}

# Compare the wiring of every net
set unchanged 0
set rerouted {}
set strays {}
set open {}
dict for {name record} $output_nets {
  lassign $record special terms text special_text
  if {[dict exists $input_nets $name]} {
    lassign [dict get $input_nets $name] old_special old_terms old_text old_special_text
  } else {
    lassign {0 {} {} {}} old_special old_terms old_text old_special_text
  }
  if {$special != $old_special || $special_text ne $old_special_text} {
    lappend strays "$name (special wiring)"
  } elseif {$text eq $old_text} {
    incr unchanged
  } elseif {[dict exists $touched $name]} {
    lappend rerouted $name
  } else {
    lappend strays $name
  }
  if {!$special && $text eq "" && [llength $terms] >= 2} {
    lappend open $name
  }
}
dict for {name record} $input_nets {
  if {![dict exists $output_nets $name] && ![dict exists $touched $name]} {
    lappend strays "$name (removed)"
  }
}

# Count the router's markers
set markers 0
set in [open $::env(CHECK_DRC) r]
foreach line [split [read $in] \n] {
  if {[string match "violation type:*" [string trim $line]]} { incr markers }
}
close $in

# Report
set lines {}
lappend lines "input $::env(CHECK_INPUT)"
lappend lines "output $::env(CHECK_OUTPUT)"
lappend lines "router report $::env(CHECK_DRC)"
lappend lines [format "%-34s %8d" "nets in the output" [dict size $output_nets]]
lappend lines [format "%-34s %8d" "cells added, removed or changed" [dict size $changed_cells]]
lappend lines [format "%-34s %8d" "fill cells added, removed or moved" $fill_changed]
lappend lines [format "%-34s %8d" "nets touched by the ECO" [dict size $touched]]
lappend lines [format "%-34s %8d" "nets with unchanged wiring" $unchanged]
lappend lines [format "%-34s %8d" "touched nets with new wiring" [llength $rerouted]]
lappend lines [format "%-34s %8d" "other nets with new wiring" [llength $strays]]
lappend lines [format "%-34s %8d" "open nets" [llength $open]]
lappend lines [format "%-34s %8d" "router markers" $markers]
foreach name [lsort $rerouted] { lappend lines "rerouted: $name" }
foreach name [lsort $strays] { lappend lines "changed but not touched: $name" }
foreach name [lsort $open] { lappend lines "open: $name" }
foreach line $lines {
  puts "check_eco_wires: $line"
}
if {$report_file ne ""} {
  set out [open $report_file w]
  puts $out [join $lines \n]
  close $out
}
if {[llength $strays]} {
  fail "[llength $strays] nets that the ECO did not touch have other wiring"
}
if {[llength $open]} {
  fail "[llength $open] nets with two or more pins have no wire"
}
if {$markers} {
  fail "$markers router markers in $::env(CHECK_DRC)"
}
puts "CHECK_ECO_WIRES: PASS"
