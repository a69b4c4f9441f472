# Clock tree

source [file join [file dirname [info script]] multi_corner.tcl]
load_corners
read_db $::run_dir/$::env(CTS_INPUT)
read_constraints $::env(FUNC_SDC)
set_routing_and_rc
set_clock_wire_rc
apply_dont_use
release_scan_enable

# Take the macros off the clock
# The tree builder would put them on a macro tree of their own, clocked well
# apart from their registers. They are hung on the register tree below.
set macro_pins [macro_clock_pins]
set clock_net [[lindex $macro_pins 0] getNet]
foreach iterm $macro_pins {
  if {[$iterm getNet] ne $clock_net} {
    fail "cts: macro clock pins are on more than one net"
  }
  $iterm disconnect
}
puts "cts: [llength $macro_pins] macro clock pins disconnected from [$clock_net getName]"

# Build the register tree
set tree_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Collect the clk tree's buffered nets, stopping at clock gates
# Each entry is {net driver_pin x y} in database units.
proc clock_tree_nets {port} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]
  lassign [[$block findBTerm $port] getFirstPinLocation] x y
  set found [list [list $root "" $x $y]]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ![string match BUF* [$master getName]]} continue
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        lassign [$output getAvgXY] ok x y
        lappend found [list [$output getNet] "[$inst getName]/[[$output getMTerm] getName]" $x $y]
        lappend queue [$output getNet]
      }
    }
  }
  return $found
}

# Shortest distance in um from a point to the pins of a net
proc distance_to_net {net x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best inf
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok px py
    set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
  }
  return [expr {$best / double($dbu)}]
}

# Hang each macro on the register tree about 50 ps early at ff
# The target is the mean ff arrival at the registers that drive or take the
# macro's data, less 50 ps. Each buffered net of the clk tree is scored by its
# driver's ff arrival plus an estimate of the stub's own delay (M5 Elmore
# term and the added load); among nets within 8 ps of the target the nearest
# is taken, otherwise the one closest in time.
set lead_ps 50.0
set tree {}
foreach entry [clock_tree_nets clk] {
  lassign $entry net driver
  set start [expr {$driver eq "" ? 0.0 : [clock_arrival_ps $driver clk ff]}]
  if {$start ne ""} { lappend tree [list $net $start] }
}
puts "cts: [llength $tree] buffered clk nets searched for macro taps"

# Find every target before any connection, so that timing is updated once
set targets {}
foreach iterm $macro_pins {
  set macro [[$iterm getInst] getName]
  set sum 0.0
  set count 0
  foreach pin [macro_neighbours $macro] {
    set time [clock_arrival_ps $pin clk ff]
    if {$time eq ""} continue
    set sum [expr {$sum + $time}]
    incr count
  }
  if {!$count} {
    fail "cts: no clocked register around $macro"
  }
  lappend targets [expr {$sum / $count - $lead_ps}]
}

set taps [open $::report_dir/cts_macro_taps.txt w]
puts $taps [format "%-44s %-36s %8s %8s %8s" macro tap_net target_ps estimate distance_um]
foreach iterm $macro_pins target $targets {
  set macro [[$iterm getInst] getName]
  lassign [$iterm getAvgXY] ok x y
  set best {}
  foreach entry $tree {
    lassign $entry net start
    set distance [distance_to_net $net $x $y]
    set estimate [expr {$start + 0.0017 * $distance * $distance + 0.05 * $distance}]
    set error [expr {abs($estimate - $target)}]
    set score [expr {$error <= 8.0 ? $distance : 1000.0 + $error}]
    if {![llength $best] || $score < [lindex $best 0]} {
      set best [list $score $net $estimate $distance]
    }
  }
  lassign $best score net estimate distance
  $iterm connect $net
  puts $taps [format "%-44s %-36s %8.1f %8.1f %8.1f" $macro [$net getName] $target $estimate $distance]
  puts [format "cts: %s on %s, target %.1f ps, estimate %.1f ps, %.1f um away" $macro [$net getName] $target $estimate $distance]
}
close $taps
estimate_parasitics -placement

# Read the constraints again on the built tree
# Port budgets now refer to the mean register arrival at each corner.
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
release_scan_enable
estimate_parasitics -placement
report_stage cts_tree [list macro_lead_ff_ps [report_macro_lead cts_tree]]

# Repair setup, then hold with margin
# The 10 ps hold margin covers the change in clock skew and short-net delay
# between placement estimates and routed extraction. It is cut to 5 ps at
# global route.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10

# Legalize and connect supplies
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

# Check and report against the functional mode
hold_scan_enable
estimate_parasitics -placement
check_taps cts
check_slvt cts
check_constrained cts
report_stage cts [list macro_lead_ff_ps [report_macro_lead cts]]

write_db $::run_dir/6_cts.odb
