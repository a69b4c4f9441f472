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

# Collect tap points on the clk tree, stopping at clock gates
# A tap point is a tree buffer's input or output pin: {net pin x y}, with the
# net that the lead buffer would join there.
proc clock_tap_points {port} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ![string match BUF* [$master getName]]} continue
      lassign [$iterm getAvgXY] ok x y
      lappend found [list $net "[$inst getName]/[[$iterm getMTerm] getName]" $x $y]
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

# Record the register tree alone
set tree_figures [clock_tree_figures]
puts "cts: register tree $tree_figures"

# Hang each macro on the register tree about 50 ps early at ff
# The target is the mean ff arrival at the registers that drive or take the
# macro's data, less 50 ps. Each macro gets two BUFx8: a tap buffer at a tap
# point of the tree, so the tree sees one buffer input, and a lead buffer at
# the macro, which drives the pin's 25 fF over a short wire (through a long M5
# stub that load alone costs about 0.5 ps/um). The macro's arrival is
# estimated as the tap point's ff arrival plus t0 + k * d + 0.0017 * d^2 for a
# stub of d um between the buffers (the last term is M5's Elmore delay). Among
# tap points within 5 ps of the target the nearest is taken. t0 and k are
# fitted to the arrivals measured after each pass, and each pass moves the
# taps whose lead is more than 8 ps off.
set lead_ps 50.0
set lead_buffer BUFx8_ASAP7_75t_L
set points {}
foreach entry [clock_tap_points clk] {
  lassign $entry net pin x y
  set time [clock_arrival_ps $pin clk ff]
  if {$time ne ""} { lappend points [list $net $time $x $y] }
}
puts "cts: [llength $points] tap points on the clk tree"

# Mean ff arrival at the registers around each macro
set block [ord::get_db_block]
set neighbours {}
foreach iterm $macro_pins {
  lappend neighbours [macro_neighbours [[$iterm getInst] getName]]
}
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set time [clock_arrival_ps $pin clk ff]
    if {$time eq ""} continue
    set sum [expr {$sum + $time}]
    incr count
  }
  if {!$count} {
    fail "cts: no clocked register around a macro"
  }
  return [expr {$sum / $count}]
}

# Pick a tap point for a macro: {net time distance_um x y estimate}
proc pick_tap {points x y target t0 k} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best {}
  foreach point $points {
    lassign $point net time px py
    set distance [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
    set estimate [expr {$time + $t0 + $k * $distance + 0.0017 * $distance * $distance}]
    set error [expr {abs($estimate - $target)}]
    set score [expr {$error <= 5.0 ? $distance : 1000.0 + $error}]
    if {![llength $best] || $score < [lindex $best 0]} {
      set best [list $score $net $time $distance $px $py $estimate]
    }
  }
  return [lrange $best 1 end]
}

# Fit t0 and k to measured stubs: {distance_um delay_ps} pairs
proc fit_stub_model {samples} {
  set n [llength $samples]
  set sx 0.0
  set sy 0.0
  set sxx 0.0
  set sxy 0.0
  foreach sample $samples {
    lassign $sample x y
    set y [expr {$y - 0.0017 * $x * $x}]
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    set sxx [expr {$sxx + $x * $x}]
    set sxy [expr {$sxy + $x * $y}]
  }
  set denominator [expr {$n * $sxx - $sx * $sx}]
  set k [expr {$denominator > 0 ? max(0.0, ($n * $sxy - $sx * $sy) / $denominator) : 0.0}]
  set t0 [expr {($sy - $k * $sx) / $n}]
  return [list $t0 $k]
}

# Place the tap and lead buffers at the first taps
set master [[ord::get_db] findMaster $lead_buffer]
set tap_buffers {}
set chosen {}
set t0 30.0
set k 0.05
set index 0
foreach iterm $macro_pins pins $neighbours {
  lassign [$iterm getAvgXY] ok x y
  set target [expr {[mean_arrival $pins] - $lead_ps}]
  set pick [pick_tap $points $x $y $target $t0 $k]
  lassign $pick net time distance px py
  set tap [odb::dbInst_create $block $master macro_clock_tap_$index]
  set lead [odb::dbInst_create $block $master macro_clock_lead_$index]
  set stub [odb::dbNet_create $block macro_clock_stub_$index]
  set output [odb::dbNet_create $block macro_clock_$index]
  $stub setSigType CLOCK
  $output setSigType CLOCK
  $tap setLocation $px $py
  $tap setPlacementStatus PLACED
  $lead setLocation $x $y
  $lead setPlacementStatus PLACED
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $stub
  [$lead findITerm A] connect $stub
  [$lead findITerm Y] connect $output
  $iterm connect $output
  lappend tap_buffers $tap
  lappend chosen $pick
  incr index
}
detailed_placement
estimate_parasitics -placement

# Measure, refit and move the taps that miss by more than 8 ps
set samples {}
for {set pass 1} {$pass <= 4} {incr pass} {
  set misses 0
  set arrivals {}
  set means {}
  foreach iterm $macro_pins pins $neighbours pick $chosen {
    lassign $pick net time distance
    set own [clock_arrival_ps [[$iterm getInst] getName]/clk clk ff]
    set mean [mean_arrival $pins]
    lappend samples [list $distance [expr {$own - $time}]]
    lappend arrivals $own
    lappend means $mean
    if {abs($mean - $own - $lead_ps) > 8.0} { incr misses }
  }
  lassign [fit_stub_model $samples] t0 k
  puts [format "cts: tap pass %d, %d of %d macros off by more than 8 ps, stub model t0 %.1f ps k %.3f ps/um" \
    $pass $misses [llength $macro_pins] $t0 $k]
  if {!$misses || $pass == 4} break
  set next {}
  foreach iterm $macro_pins tap $tap_buffers pick $chosen own $arrivals mean $means {
    if {abs($mean - $own - $lead_ps) <= 8.0} {
      lappend next $pick
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    set pick [pick_tap $points $x $y [expr {$mean - $lead_ps}] $t0 $k]
    lassign $pick net time distance px py
    set input [$tap findITerm A]
    $input disconnect
    $input connect $net
    $tap setLocation $px $py
    lappend next $pick
  }
  set chosen $next
  detailed_placement
  estimate_parasitics -placement
}

# Record the taps
set taps [open $::report_dir/cts_macro_taps.txt w]
puts $taps [format "%-40s %-28s %8s %8s %8s %8s" macro tap_net target_ps arrival estimate stub_um]
foreach iterm $macro_pins pick $chosen own $arrivals mean $means {
  lassign $pick net time distance px py estimate
  set macro [[$iterm getInst] getName]
  set target [expr {$mean - $lead_ps}]
  puts $taps [format "%-40s %-28s %8.1f %8.1f %8.1f %8.1f" $macro [$net getName] $target $own $estimate $distance]
  puts [format "cts: %s on %s, target %.1f ps, arrival %.1f ps, stub %.1f um" $macro [$net getName] $target $own $distance]
}
close $taps

# Read the constraints again on the built tree
# Port budgets now refer to the mean register arrival at each corner.
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
release_scan_enable
time_reset_hold
estimate_parasitics -placement
read_port_budgets
report_stage cts_taps [list macro_lead_ff_ps [report_macro_lead cts_taps]]

# Repair setup, then hold, each with the stage's margin
# The margins cover what the routes and extraction change after this stage
# (doc/margins.rst): 40 ps of setup, 15 ps of hold, and 25 ps of hold on
# paths from input ports.
repair_timing -setup -setup_margin 40 -repair_tns 100
read_port_budgets 10
repair_timing -hold -hold_margin 15
read_port_budgets

# Legalize and connect supplies
# Cells are mirrored in a session of their own after this stage (flow/mirror.tcl).
detailed_placement
check_placement -verbose
connect_supplies

# Check and report against the functional mode
hold_scan_enable
estimate_parasitics -placement
check_taps cts
check_slvt cts
check_constrained cts
report_stage cts [list macro_lead_ff_ps [report_macro_lead cts]]

write_db $::run_dir/6_cts_legal.odb
