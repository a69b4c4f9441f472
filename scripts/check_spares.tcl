# Spare cell check

# Usage: CHECK_ODB=db CHECK_SPARES=spares.txt CHECK_REPORT=file openroad check_spares.tcl
# Judges the spare groups of a database against the list written when they
# were placed (reports/spares.txt). Spare flops are judged by the scan check.
source $::env(PLATFORM_DIR)/platform.tcl
set failures 0
set lines {}

proc check {name ok detail} {
  set line [format "%-4s  %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  puts $line
  lappend ::lines $line
  if {!$ok} { incr ::failures }
}

proc finish {} {
  set verdict [expr {$::failures ? "CHECK_SPARES: FAIL ($::failures checks failed)" : "CHECK_SPARES: PASS"}]
  puts $verdict
  if {[info exists ::env(CHECK_REPORT)]} {
    set out [open $::env(CHECK_REPORT) w]
    puts $out [join [concat $::lines [list $verdict]] "\n"]
    close $out
  }
  exit [expr {$::failures ? 1 : 0}]
}

# Read the inputs
foreach key {CHECK_ODB CHECK_SPARES} {
  if {![info exists ::env($key)] || ![file exists $::env($key)]} {
    check inputs 0 "missing $key"
    finish
  }
}
foreach lef $::platform_lef {
  read_lef $lef
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the placed list
set expected {}
set groups {}
set farthest ""
set in [open $::env(CHECK_SPARES) r]
foreach line [split [read $in] "\n"] {
  if {[string trim $line] eq ""} continue
  switch -- [lindex $line 0] {
    cells { dict set expected [lindex $line 1] [lindex $line 2] }
    group { dict set groups "[lindex $line 1]_[lindex $line 2]" [lrange $line 3 4] }
    farthest_site_um { set farthest [lindex $line 1] }
    groups - register_groups - spare_area_um2 {}
    default {
      check inputs 0 "unparsed line in $::env(CHECK_SPARES): $line"
      finish
    }
  }
}
close $in
if {![dict size $groups] || $farthest eq ""} {
  check inputs 0 "no groups or reach in $::env(CHECK_SPARES)"
  finish
}

# Count the spares by type
set found {}
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_([0-9]+)_([0-9]+)_([A-Za-z0-9]+)_([0-9]+)$} $name -> c r type index]} {
    check names 0 "$name does not follow spare_C_R_TYPE_I"
    continue
  }
  dict incr found $type
  lappend spares [list $inst $c $r $type]
}
set missing {}
dict for {type count} $expected {
  set have [expr {[dict exists $found $type] ? [dict get $found $type] : 0}]
  if {$have != $count} { lappend missing "$type $have of $count" }
}
dict for {type count} $found {
  if {![dict exists $expected $type]} { lappend missing "$type $count not placed" }
}
check counts [expr {[llength $missing] == 0}] \
  "[llength $spares] spare cells[expr {[llength $missing] ? ", differ: [join $missing {, }]" : " as placed"}]"

# Check each spare's place, hold, ties and outputs
set loose {}
set far {}
set untied {}
set loaded {}
set masters {}
foreach entry $spares {
  lassign $entry inst c r type
  set master [$inst getMaster]
  if {![string match ${type}_ASAP7_75t_* [$master getName]]} {
    lappend masters "[$inst getName] is [$master getName]"
  }
  set flop [$master isSequential]
  if {!$flop && ![$inst isDoNotTouch]} { lappend loose [$inst getName] }
  if {[dict exists $groups ${c}_$r]} {
    lassign [dict get $groups ${c}_$r] gx gy
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {hypot($x - $gx, $y - $gy) > 10.0} { lappend far [$inst getName] }
  } else {
    lappend far [$inst getName]
  }
  if {$flop} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set type_of [[$iterm getMTerm] getSigType]
    if {$type_of in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![regexp "^spare_${c}_${r}_tie_(hi|lo)\$" [$net getName]]} {
        lappend untied "[$inst getName]/$pin"
      }
    } elseif {[string match TIE* $type]} {
      if {$net eq "NULL" || ![regexp "^spare_${c}_${r}_tie_(hi|lo)\$" [$net getName]]} {
        lappend untied "[$inst getName]/$pin"
      }
    } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend loaded "[$inst getName]/$pin"
    }
  }
}
proc first {items} {
  return [expr {[llength $items] ? ", first [lindex $items 0]" : ""}]
}
check masters [expr {[llength $masters] == 0}] "[llength $masters] spares of another master[first $masters]"
check dont_touch [expr {[llength $loose] == 0}] "[llength $loose] spare gates not don't-touch[first $loose]"
check places [expr {[llength $far] == 0}] "[llength $far] spares over 10 um from their group's point[first $far]"
check tied [expr {[llength $untied] == 0}] "[llength $untied] gate or tie pins off their group's tie nets[first $untied]"
check unloaded [expr {[llength $loaded] == 0}] "[llength $loaded] gate outputs with a load[first $loaded]"
check reach [expr {$farthest <= 25.0}] "every standard-cell site within $farthest um of a group (25 um)"
finish
