# Timing of ECO 2's endpoints, before and after
# Usage: TIMING_ODB=... TIMING_SPEF=... TIMING_REPORT=... [TIMING_USED=...] openroad -exit scripts/eco2_timing.tcl
# Reports setup at SS and hold at FF in the func mode into the STALLS flops,
# read data bit 4 and, with the used list of the patch, the flag flop. Run it
# on release 2.0's final database for the figures before the patch.

source [file join [file dirname [info script]] .. flow multi_corner.tcl]

foreach file [list $::env(TIMING_ODB) $::env(TIMING_SPEF)] {
  if {![file exists $file]} {
    puts "eco2_timing: missing $file"
    puts "ECO2_TIMING: FAIL"
    exit 1
  }
}
load_corners
read_db $::env(TIMING_ODB)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $::env(TIMING_SPEF)
}
release_scan_enable
time_reset_hold

# Collect the endpoints
set groups [dict create]
for {set bit 0} {$bit < 32} {incr bit} {
  dict lappend groups stalls [get_pins "u_bridge.stalls\\\[$bit\\\]\$_SDFF_PP0_/D"]
}
dict lappend groups rdata_4 [get_pins "bridge_rdata\\\[4\\\]\$_SDFFCE_PN0P_/D"]
if {[info exists ::env(TIMING_USED)]} {
  set in [open $::env(TIMING_USED) r]
  while {[gets $in line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 3 && [string match SDFH* [lindex $words 1]]} {
      dict lappend groups stalls_full [get_pins [lindex $words 0]/D]
    }
  }
  close $in
}

# Report the worst path into each group
set out [open $::env(TIMING_REPORT) w]
puts $out "ECO 2 endpoints of $::env(TIMING_ODB) with $::env(TIMING_SPEF), func mode"
puts $out [format "%-12s %-6s %-6s %10s  %s" group check corner slack_ps "startpoint -> endpoint"]
dict for {group pins} $groups {
  foreach {check delay corner} {setup max ss hold min ff} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -to $pins -sort_by_slack] 0]
    if {$path eq ""} {
      puts "eco2_timing: no $check path into $group"
      puts "ECO2_TIMING: FAIL"
      exit 1
    }
    set line [format "%-12s %-6s %-6s %10.1f  %s -> %s" $group $check $corner [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $line
    puts $out $line
  }
}
close $out
puts "ECO2_TIMING: PASS"
