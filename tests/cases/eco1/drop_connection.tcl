# ECO patch with one connection left out, a case for the patch checks
# Usage: CASE_INPUT=eco1_patch.tcl CASE_OUTPUT=eco1_patch_bad.tcl CASE_DROP=endpoint|input tclsh tests/cases/eco1/drop_connection.tcl
# An endpoint left out keeps its old driver, which the simulation check must
# report. A new cell's input left out must stop the apply step.

source $::env(CASE_INPUT)

# Drop the first endpoint move or the first input of a new cell
switch -- $::env(CASE_DROP) {
  endpoint {
    set dropped [lindex $eco_endpoints 0]
    set eco_endpoints [lrange $eco_endpoints 1 end]
  }
  input {
    set cells [lmap cell $eco_cells {lindex $cell 0}]
    set at -1
    foreach connection $eco_connections {
      incr at
      if {[lindex $connection 0] in $cells && [lindex $connection 1] ne "Y"} break
    }
    set dropped [lindex $eco_connections $at]
    set eco_connections [lreplace $eco_connections $at $at]
  }
  default {
    puts stderr "drop_connection: CASE_DROP must be endpoint or input"
    exit 1
  }
}
puts "drop_connection: left out $dropped"

# Write the patch again
set out [open $::env(CASE_OUTPUT) w]
puts $out "# [file tail $::env(CASE_INPUT)] without $dropped, written by tests/cases/eco1/drop_connection.tcl"
foreach name {eco_nets eco_cells eco_flops eco_connections eco_endpoints eco_clock_leaves} {
  puts $out [list set $name [set $name]]
}
close $out
