# Spare cell check

# Usage: CHECK_ODB=db CHECK_SPARES=spares.txt [CHECK_USED=used.txt] CHECK_REPORT=file openroad check_spares.tcl
# Judges the spare groups of a database against the list written when they
# were placed (reports/spares.txt). The ties of spare flops are judged by the
# scan check. CHECK_USED names the spares that an ECO patch has joined, one a
# line (instance, master, net its output drives).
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

# Read the used list
set listing [info exists ::env(CHECK_USED)]
set used {}
if {$listing} {
  if {![file exists $::env(CHECK_USED)]} {
    check inputs 0 "missing CHECK_USED $::env(CHECK_USED)"
    finish
  }
  set in [open $::env(CHECK_USED) r]
  foreach line [split [read $in] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)$} $line -> name master net] || [dict exists $used $name]} {
      check inputs 0 "unparsed or repeated line in $::env(CHECK_USED): $line"
      finish
    }
    dict set used $name [list $master $net]
  }
  close $in
}

# Count the spares by type
set found {}
set spares {}
set in_use {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_([0-9]+)_([0-9]+)_([A-Za-z0-9]+)_([0-9]+)$} $name -> c r type index]} {
    check names 0 "$name does not follow spare_C_R_TYPE_I"
    continue
  }
  dict incr found $type
  if {[dict exists $used $name]} {
    lappend in_use [list $inst $c $r $type]
  } else {
    lappend spares [list $inst $c $r $type]
  }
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
  "[expr {[llength $spares] + [llength $in_use]}] spare cells[expr {[llength $missing] ? ", differ: [join $missing {, }]" : " as placed"}]"

# Check each spare's place, hold, ties and outputs
set loose {}
set far {}
set untied {}
set loaded {}
set masters {}
foreach entry [concat $spares $in_use] {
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
  if {$flop || [dict exists $used [$inst getName]]} continue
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
if {!$listing} finish

# Find the spares used but not listed
# Any input off the group's tie nets, other than a flop's clock, or any
# loaded output marks a spare as used, flops included.
proc own_tie {net c r} {
  expr {$net ne "NULL" && [regexp "^spare_${c}_${r}_tie_(hi|lo)\$" [$net getName]]}
}

proc load_count {net} {
  set count 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { incr count }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc driver_count {net} {
  if {$net eq "NULL"} { return 0 }
  set count 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr count }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr count }
  }
  return $count
}

set unlisted {}
foreach entry $spares {
  lassign $entry inst c r type
  if {[string match TIE* $type]} continue
  set signs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND CLOCK}} continue
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ![own_tie $net $c $r]} {
      lappend signs "[$mterm getName] off its group's tie nets"
    } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [load_count $net]} {
      lappend signs "[$mterm getName] loaded"
    }
  }
  if {[llength $signs]} { lappend unlisted "[$inst getName] ([join $signs {, }])" }
}
check unlisted [expr {[llength $unlisted] == 0}] \
  "[llength $unlisted] spares used but not listed[first $unlisted]"

# Check each used spare against the placed list
proc every {items} {
  return [expr {[llength $items] ? ": [join $items {, }]" : ""}]
}

set unknown {}
dict for {name entry} $used {
  lassign $entry master net
  set inst [$block findInst $name]
  set hit [lsearch -exact -index 0 $in_use $inst]
  if {$inst eq "NULL" || $hit < 0} {
    lappend unknown "$name is not a placed spare"
    continue
  }
  lassign [lindex $in_use $hit] inst c r type
  if {![dict exists $expected $type] || ![dict exists $groups ${c}_$r]} {
    lappend unknown "$name is not of a type and group in the placed list"
  } elseif {[[$inst getMaster] getName] ne $master || ![string match ${type}_ASAP7_75t_* $master]} {
    lappend unknown "$name is [[$inst getMaster] getName], listed as $master"
  }
}
check used_list [expr {[llength $unknown] == 0}] \
  "[dict size $used] used spares listed, [llength $unknown] not placed as listed[every $unknown]"

# Check the inputs and output of each used spare
# A joined input must be on a driven net, and every other input stays on the
# group's own tie nets.
set floating {}
set outputs {}
set notes {}
foreach entry $in_use {
  lassign $entry inst c r type
  set name [$inst getName]
  lassign [dict get $used $name] master listed_net
  set joined {}
  set tied {}
  set driven 0
  set loads 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set pin [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {![driver_count $net]} {
        lappend floating "$name/$pin floating"
      } elseif {[own_tie $net $c $r]} {
        lappend tied $pin
      } elseif {[regexp {^spare_[0-9]+_[0-9]+_tie_(hi|lo)$} [$net getName]]} {
        lappend floating "$name/$pin on another group's tie net [$net getName]"
      } elseif {[$mterm getSigType] ne "CLOCK"} {
        lappend joined $pin
      }
    } elseif {[$iterm isOutputSignal]} {
      incr driven
      if {$net eq "NULL" || [$net getName] ne $listed_net} {
        set on [expr {$net eq "NULL" ? "no net" : [$net getName]}]
        lappend outputs "$name/$pin drives $on, listed $listed_net"
        continue
      }
      set loads [load_count $net]
      if {!$loads} {
        lappend outputs "$name/$pin drives $listed_net with no load"
      } elseif {[driver_count $net] > 1} {
        lappend outputs "$name/$pin shares $listed_net with another driver"
      }
    }
  }
  lappend notes [format "used  %s %s drives %s, loads %d, joined %s, tied %s" $name $master $listed_net $loads \
    [expr {[llength $joined] ? [join $joined] : "-"}] [expr {[llength $tied] ? [join $tied] : "-"}]]
  if {![llength $joined]} {
    lappend floating "$name has no joined input"
  }
  if {$driven != 1} {
    lappend outputs "$name has $driven outputs"
  }
}
check used_inputs [expr {[llength $floating] == 0}] \
  "[llength $floating] used spare inputs floating or misjoined[every $floating]"
check used_outputs [expr {[llength $outputs] == 0}] \
  "[llength $outputs] used spare outputs off their listed nets or unloaded[every $outputs]"

# Count the placed, used and left spares
set by_type {}
foreach entry $in_use {
  dict incr by_type [lindex $entry 3]
}
set ties [llength [lsearch -all -regexp [lmap entry $spares {lindex $entry 3}] {^TIE}]]
lappend notes [format "spares placed %d, used %d, left %d (%d of them tie cells)" \
  [expr {[llength $spares] + [llength $in_use]}] [llength $in_use] [llength $spares] $ties]
lappend notes "spares used by type: [join [dict values [dict map {type count} $by_type {
  format "%s %d of %d" $type $count [dict get $found $type]
}]] {, }]"
foreach line $notes {
  puts $line
  lappend ::lines $line
}
finish
