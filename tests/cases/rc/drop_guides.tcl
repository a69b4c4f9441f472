# One net's global route cut or removed

# Usage: CASE_INPUT=db CASE_OUTPUT=db CASE_NET=file [CASE_FAULT=driver|all]
#   [CASE_NAME=net] openroad drop_guides.tcl
# Takes one routed signal net over 20 um (the first in name order, or
# CASE_NAME) and writes its name to CASE_NET. CASE_FAULT driver, the default,
# removes the stored guides around its driver pin, so that the estimate cannot
# reach the driver. CASE_FAULT all removes every guide of the net.
set ::layer_rc_procedures_only 1
source [file join [file dirname [info script]] .. .. .. scripts fit_layer_rc.tcl]
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# Pick the net and its driver
lassign [long_signal_nets $block 20.0] selected
if {[info exists ::env(CASE_NAME)]} {
  set name $::env(CASE_NAME)
} else {
  set name [lindex [lsort [dict keys $selected]] 0]
}
set net [$block findNet $name]
if {$net eq "NULL" || ![dict exists $selected $name]} {
  puts stderr "drop_guides: $name is not a routed signal net over 20 um"
  exit 1
}
set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
if {[llength $drivers] != 1} {
  puts stderr "drop_guides: $name has [llength $drivers] driving cell pins"
  exit 1
}
set fault [expr {[info exists ::env(CASE_FAULT)] ? $::env(CASE_FAULT) : "driver"}]
if {$fault ni {driver all}} {
  puts stderr "drop_guides: unknown CASE_FAULT $fault"
  exit 1
}
set pin [[lindex $drivers 0] getBBox]
set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set y [expr {([$pin yMin] + [$pin yMax]) / 2}]

# Remove the guides
# Cutting at the driver takes every guide within one gcell of the pin, on
# every layer, so the route misses the pin wherever the router places it.
set removed 0
foreach guide [$net getGuides] {
  set box [$guide getBox]
  set reach [expr {min([$box dx], [$box dy])}]
  if {$fault eq "driver"} {
    if {$x < [$box xMin] - $reach || $x > [$box xMax] + $reach} continue
    if {$y < [$box yMin] - $reach || $y > [$box yMax] + $reach} continue
  }
  odb::dbGuide_destroy $guide
  incr removed
}
set left [llength [$net getGuides]]
if {$removed == 0 || ($fault eq "driver" && $left == 0)} {
  puts stderr "drop_guides: $removed guides of $name removed, $left left"
  exit 1
}
puts "drop_guides: $removed guides of $name removed ($fault), $left left"
write_db $::env(CASE_OUTPUT)
set out [open $::env(CASE_NET) w]
puts $out $name
close $out
