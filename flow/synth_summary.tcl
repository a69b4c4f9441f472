#!/usr/bin/env tclsh
# Synthesis summary and SLVT count

package require json

set stat_file [lindex $argv 0]
set summary_file [lindex $argv 1]
set slvt_cap_pct [lindex $argv 2]

set in [open $stat_file r]
set text [read $in]
close $in
set stat [json::json2dict [string range $text [string first "\{" $text] end]]
set top [dict get $stat design]

set by_type [dict get $top num_cells_by_type]
set total 0
set flops 0
set slvt 0
set macros 0
foreach {type count} $by_type {
  if {[string match fakeram* $type]} { incr macros $count; continue }
  incr total $count
  if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $type]} { incr flops $count }
  if {[string match *_ASAP7_75t_SL $type]} { incr slvt $count }
}
set area [dict get $top area]

set out [open $summary_file w]
puts $out [format "%-28s %10s" "cell type" count]
foreach {type count} [lsort -stride 2 -index 0 $by_type] {
  puts $out [format "%-28s %10d" $type $count]
}
puts $out ""
puts $out [format "instances (no macros) %d" $total]
puts $out [format "macros                %d" $macros]
puts $out [format "flops                 %d" $flops]
puts $out [format "area_um2              %.1f" $area]
puts $out [format "slvt_pct              %.1f" [expr {$total ? 100.0 * $slvt / $total : 0}]]
close $out

puts "synth: $total cells, $flops flops, $macros macros, [format %.1f $area] um2 with macros"
if {$total == 0} {
  puts stderr "synth: no cells in $stat_file"
  exit 1
}
if {100.0 * $slvt / $total > $slvt_cap_pct} {
  puts stderr "synth: SLVT cells [format %.1f [expr {100.0 * $slvt / $total}]]% exceed the cap of $slvt_cap_pct%"
  exit 1
}
