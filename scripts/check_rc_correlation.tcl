# Layer RC correlation check

set ::layer_rc_procedures_only 1
source [file join [file dirname [info script]] fit_layer_rc.tcl]

proc fail {message} {
  puts stderr "check_rc_correlation: FAIL: $message"
  exit 1
}

# Add capacitance to a node
proc add_cap {variable node value} {
  upvar 1 $variable cap
  if {[dict exists $cap $node]} {
    set value [expr {[dict get $cap $node] + $value}]
  }
  dict set cap $node $value
}

# Elmore delay from the driver to each load of one net, in ps
# Coupling capacitance is grounded at this net's node. A loop in the network
# is cut where the search from the driver meets it, and counted. With split
# set, half of every node's capacitance moves to the node above it, which
# turns the extraction's segments (capacitance at the far end) into pi
# segments like the estimate's. The node capacitance must add up to the
# net's total when asked. The global-route estimate is not asked, because it
# writes totals about 0.02 fF per pin above the sum of its nodes.
proc elmore_delays {data pin_caps {split 0} {check_total 1}} {
  set cap [dict create]
  foreach {node value} [dict get $data caps] {
    add_cap cap $node $value
  }
  set adjacent [dict create]
  foreach {a b value} [dict get $data res] {
    dict lappend adjacent $a [list $b $value]
    dict lappend adjacent $b [list $a $value]
  }
  foreach {a b value} [dict get $data couplings] {
    set node [expr {[dict exists $adjacent $a] ? $a : $b}]
    add_cap cap $node $value
  }
  set total 0.0
  foreach value [dict values $cap] {
    set total [expr {$total + $value}]
  }
  if {$check_total && abs($total - [dict get $data cap]) > 1e-3 * [dict get $data cap] + 1e-6} {
    return [list error "node capacitance sums to $total fF, not the net's [dict get $data cap] fF"]
  }
  set drivers {}
  set loads {}
  foreach entry [dict get $data conn] {
    lassign $entry token name direction
    switch -- $direction {
      IO - PI { lappend drivers $token }
      II - PO { lappend loads $token $name }
      default { return [list error "pin $name has direction $direction"] }
    }
  }
  if {[llength $drivers] != 1} {
    return [list error "[llength $drivers] drivers"]
  }
  set driver [lindex $drivers 0]
  if {![dict exists $adjacent $driver]} {
    return [list error "driver is not in the resistor network"]
  }

  # Order the nodes from the driver
  set order [list $driver]
  set parent [dict create $driver {}]
  set loops 0
  for {set i 0} {$i < [llength $order]} {incr i} {
    set node [lindex $order $i]
    foreach edge [dict get $adjacent $node] {
      lassign $edge next value
      if {[dict exists $parent $next]} {
        if {[lindex [dict get $parent $node] 0] ne $next} { incr loops }
        continue
      }
      dict set parent $next [list $node $value]
      lappend order $next
    }
  }

  # Split segment capacitance if asked, then add the load pins
  set down [dict create]
  foreach node $order {
    dict set down $node 0.0
  }
  foreach node $order {
    set value [expr {[dict exists $cap $node] ? [dict get $cap $node] : 0.0}]
    set up [lindex [dict get $parent $node] 0]
    if {$split && $up ne ""} {
      dict set down $up [expr {[dict get $down $up] + 0.5 * $value}]
      set value [expr {0.5 * $value}]
    }
    dict set down $node [expr {[dict get $down $node] + $value}]
  }
  foreach {token name} $loads {
    if {[dict exists $pin_caps $name] && [dict exists $down $token]} {
      dict set down $token [expr {[dict get $down $token] + [dict get $pin_caps $name]}]
    }
  }

  # Sum the downstream capacitance, then the delays
  for {set i [expr {[llength $order] - 1}]} {$i > 0} {incr i -1} {
    set node [lindex $order $i]
    set up [lindex [dict get $parent $node] 0]
    dict set down $up [expr {[dict get $down $up] + [dict get $down $node]}]
  }
  set delay [dict create $driver 0.0]
  foreach node [lrange $order 1 end] {
    lassign [dict get $parent $node] up value
    dict set delay $node [expr {[dict get $delay $up] + $value * [dict get $down $node]}]
  }
  set result [dict create]
  foreach {token name} $loads {
    if {![dict exists $delay $token]} {
      return [list error "load $name is not connected to the driver"]
    }
    dict set result $name [dict get $delay $token]
  }
  return [list ok $result [expr {$loops / 2}]]
}

# Percentile of a sorted list
proc percentile {values fraction} {
  set index [expr {max(0, int(ceil($fraction * [llength $values])) - 1)}]
  return [lindex $values $index]
}

# Read the inputs
foreach name {RC_ODB RC_SPEF RC_REPORT PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set layer_rc_file [expr {[info exists ::env(RC_LAYER_RC)] ? $::env(RC_LAYER_RC) : [file join [file dirname [info script]] .. flow layer_rc.tcl]}]
set report_file $::env(RC_REPORT)
file mkdir [file dirname $report_file]
set estimate_spef [file rootname $report_file]_global_route.spef
set placement_spef [file rootname $report_file]_placement.spef
set min_length_um 20.0
set median_limit 0.05
set p95_limit 0.15
set layer_limit 0.05
foreach file [list $::env(RC_ODB) $::env(RC_SPEF) $layer_rc_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
source $::env(PLATFORM_DIR)/platform.tcl
suppress_message STA 1212
foreach lib $::platform_lib(SS) {
  read_liberty $lib
}
puts "check_rc_correlation: reading $::env(RC_ODB)"
read_db $::env(RC_ODB)
set block [ord::get_db_block]
if {abs([sta::unit_scale resistance] / 1e3 - 1) > 1e-6 || abs([sta::unit_scale capacitance] / 1e-15 - 1) > 1e-6} {
  fail "the libraries' units are not kohm and fF"
}

# Estimate on the stored global routes
# A routed database keeps the guides of the global-route stage, on which the
# flow repaired timing, and estimate_parasitics loads them. A new global_route
# would route no net here, since every net already has a detailed route.
if {![grt::have_routes]} {
  fail "the database has no global routes"
}
set_routing_layers -signal [join $::platform_signal_layers -] -clock [join $::platform_clock_layers -]
puts "check_rc_correlation: layer RC from $layer_rc_file"
source $layer_rc_file
puts "check_rc_correlation: estimate_parasitics -global_routing"
estimate_parasitics -global_routing -spef_file $estimate_spef

# Estimate on Steiner trees as placement does
puts "check_rc_correlation: estimate_parasitics -placement"
estimate_parasitics -placement -spef_file $placement_spef
if {[catch {
  puts "check_rc_correlation: reading $::env(RC_SPEF)"
  set extracted [read_spef_nets $::env(RC_SPEF)]
  puts "check_rc_correlation: reading $estimate_spef"
  set estimated [read_spef_nets $estimate_spef]
  puts "check_rc_correlation: reading $placement_spef"
  set placed [read_spef_nets $placement_spef]
} message]} {
  fail $message
}
puts "check_rc_correlation: [dict size $extracted] extracted, [dict size $estimated] and [dict size $placed] estimated nets"

# Compare the layer values with a fit to this extraction
set failures {}
if {[catch {fit_layer_rc $block $extracted} fit]} {
  fail "layer fit: $fit"
}
set stats [dict get $fit fit]
if {[dict get $stats missing] > 0} {
  lappend failures "[dict get $stats missing] routed nets are not in the extracted SPEF"
}
if {[catch {fit_route_overhead $block $extracted $estimated $min_length_um} residual]} {
  fail "route overhead: $residual"
}
set given [read_layer_rc $layer_rc_file]
set layer_lines {}
dict for {layer values} $fit {
  if {$layer eq "fit"} continue
  lassign $values r c length
  if {![dict exists $given $layer] || [lindex [dict get $given $layer] 1] eq ""} {
    lappend failures "$layer has no R and C in $layer_rc_file"
    continue
  }
  lassign [dict get $given $layer] given_r given_c overhead
  set wire_r [expr {$given_r - $overhead}]
  set r_error [expr {$wire_r / $r - 1}]
  set c_error [expr {$given_c / $c - 1}]
  set routed_error [expr {$given_r / ($given_r + [dict get $residual $layer]) - 1}]
  set status ok
  if {abs($r_error) > $layer_limit || abs($c_error) > $layer_limit} {
    set status FAIL
    lappend failures [format "%s off the extraction by %+.1f%% in R and %+.1f%% in C" $layer [expr {100 * $r_error}] [expr {100 * $c_error}]]
  }
  if {abs($routed_error) > $layer_limit} {
    set status FAIL
    lappend failures [format "%s estimate off the routed resistance by %+.1f%%" $layer [expr {100 * $routed_error}]]
  }
  lappend layer_lines [format "%-6s %11.4e %11.4e %+7.1f%% %10.3e %+7.1f%% %11.4e %11.4e %+7.1f%% %10.0f  %s" \
    $layer $wire_r $r [expr {100 * $r_error}] $overhead [expr {100 * $routed_error}] \
    $given_c $c [expr {100 * $c_error}] $length $status]
}
puts "check_rc_correlation: layer fit over [dict get $stats nets] nets"

# Find the pin capacitance of every load
set lib_caps [dict create]
set pin_caps [dict create]
set no_liberty 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set inst_name [string map {\\ {}} [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {![dict exists $lib_caps $master/$pin]} {
      set lib_pin [get_lib_pins -quiet */$master/$pin]
      if {[llength $lib_pin]} {
        dict set lib_caps $master/$pin [get_property [lindex $lib_pin 0] capacitance]
      } else {
        dict set lib_caps $master/$pin ""
      }
    }
    set value [dict get $lib_caps $master/$pin]
    if {$value eq ""} {
      incr no_liberty
    } else {
      dict set pin_caps $inst_name:$pin $value
    }
  }
}

# Find the routed signal nets over the length limit
set dbu [$block getDbUnitsPerMicron]
set tech [$block getTech]
set routing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing [$layer getNumber]
  }
}
set selected {}
set short_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set lengths [drt::route_layer_lengths $wire]
  set length 0
  foreach number $routing {
    incr length [lindex $lengths $number]
  }
  set length [expr {$length / double($dbu)}]
  if {$length <= $min_length_um} {
    incr short_count
    continue
  }
  lappend selected [string map {\\ {}} [$net getName]] $length
}

# Compute the Elmore delays of every side
# Each side is a dict of net to a dict of load pin to delay.
set problems {}
set loop_count 0
set sides {extracted {} split {} estimated {} placed {}}
set checked 0
foreach {name length} $selected {
  incr checked
  if {$checked % 1000 == 0} {
    puts "check_rc_correlation: delays of $checked nets computed"
  }
  set results {}
  foreach {side source split check} {extracted extracted 0 1 split extracted 1 1 estimated estimated 0 0 placed placed 0 1} {
    if {![dict exists [set $source] $name]} {
      lappend problems "$name: not in the $source SPEF"
      break
    }
    set outcome [elmore_delays [dict get [set $source] $name] $pin_caps $split $check]
    if {[lindex $outcome 0] ne "ok"} {
      lappend problems "$name: $side [lindex $outcome 1]"
      break
    }
    lappend results $side [lindex $outcome 1]
    if {$side eq "extracted"} {
      incr loop_count [lindex $outcome 2]
    }
  }
  if {[llength $results] != 8} continue
  dict for {side delays} $results {
    dict set sides $side $name $delays
  }
}
puts "check_rc_correlation: [dict size [dict get $sides extracted]] nets compared"

# Compare one estimate with one reference
# Returns the relative errors of every driver-load pair and of every net's
# largest delay, the latter as {error net fanout reference estimate}.
proc compare_delays {reference estimate} {
  set pair_errors {}
  set net_rows {}
  set zero 0
  set missing {}
  dict for {name loads} $reference {
    set largest_reference 0.0
    set largest_estimate 0.0
    dict for {load value} $loads {
      if {![dict exists $estimate $name $load]} {
        lappend missing "$name: load $load not in the estimate"
        continue
      }
      set guess [dict get $estimate $name $load]
      set largest_reference [expr {max($largest_reference, $value)}]
      set largest_estimate [expr {max($largest_estimate, $guess)}]
      if {$value <= 0.0} {
        incr zero
        continue
      }
      lappend pair_errors [expr {($guess - $value) / $value}]
    }
    if {$largest_reference > 0.0} {
      lappend net_rows [list [expr {($largest_estimate - $largest_reference) / $largest_reference}] \
        $name [dict size $loads] $largest_reference $largest_estimate]
    }
  }
  return [dict create pairs $pair_errors nets $net_rows zero $zero missing $missing]
}

# Median and 95th percentile of the absolute error, median of the signed one
proc summarize {errors} {
  if {[llength $errors] == 0} {
    return {nan nan nan}
  }
  set absolute [lsort -real [lmap error $errors {expr {abs($error)}}]]
  set signed [lsort -real $errors]
  return [list [percentile $absolute 0.5] [percentile $absolute 0.95] [percentile $signed 0.5]]
}

set comparisons {
  gate  estimated extracted "global route   extraction"
  split estimated split     "global route   split segments"
  place placed    extracted "placement      extraction"
  place_split placed split  "placement      split segments"
}
set result_lines {}
foreach {key estimate reference label} $comparisons {
  set comparison [compare_delays [dict get $sides $reference] [dict get $sides $estimate]]
  set compared($key) $comparison
  set net_errors [lmap row [dict get $comparison nets] {lindex $row 0}]
  lassign [summarize $net_errors] net_median net_p95 net_signed
  lassign [summarize [dict get $comparison pairs]] pair_median pair_p95 pair_signed
  set figures($key) [list $net_median $net_p95 $net_signed $pair_median $pair_p95 $pair_signed]
  lappend result_lines [format "%-31s %7.1f%% %7.1f%% %+7.1f%% %8.1f%% %7.1f%% %+7.1f%%" $label \
    {*}[lmap value $figures($key) {expr {100 * $value}}]]
}
foreach problem [dict get $compared(gate) missing] {
  lappend problems $problem
}
set pair_count [llength [dict get $compared(gate) pairs]]
set net_count [llength [dict get $compared(gate) nets]]
puts "check_rc_correlation: $net_count nets and $pair_count driver-load pairs compared"

# Break the gated comparison down by fanout
set fanout_lines {}
foreach {low high} {1 1 2 4 5 10 11 1000000} {
  set rows [lmap row [dict get $compared(gate) nets] {
    if {[lindex $row 2] < $low || [lindex $row 2] > $high} continue
    set row
  }]
  if {[llength $rows] == 0} continue
  lassign [summarize [lmap row $rows {lindex $row 0}]] median p95 signed
  set split_rows [lmap row [dict get $compared(split) nets] {
    if {[lindex $row 2] < $low || [lindex $row 2] > $high} continue
    set row
  }]
  set split_signed [lindex [summarize [lmap row $split_rows {lindex $row 0}]] 2]
  set range [expr {$high > 1000 ? "$low and more" : ($low == $high ? $low : "$low to $high")}]
  lappend fanout_lines [format "%-12s %6d %7.1f%% %7.1f%% %+7.1f%% %+9.1f%%" $range [llength $rows] \
    [expr {100 * $median}] [expr {100 * $p95}] [expr {100 * $signed}] [expr {100 * $split_signed}]]
}

# Apply the limits to the largest delay of each net
lassign $figures(gate) median_abs p95_abs median_signed
if {[llength $problems]} {
  lappend failures "[llength $problems] nets could not be compared"
}
if {$net_count == 0} {
  lappend failures "no routed signal net over $min_length_um um could be compared"
} else {
  if {$median_abs > $median_limit} {
    lappend failures [format "median delay error %.1f%% over %.0f%%" [expr {100 * $median_abs}] [expr {100 * $median_limit}]]
  }
  if {$p95_abs > $p95_limit} {
    lappend failures [format "95th-percentile delay error %.1f%% over %.0f%%" [expr {100 * $p95_abs}] [expr {100 * $p95_limit}]]
  }
}

# Write the report
set out [open $report_file w]
puts $out "Layer RC correlation"
puts $out ""
puts $out "Database:        $::env(RC_ODB)"
puts $out "Extracted SPEF:  $::env(RC_SPEF)"
puts $out "Layer RC:        $layer_rc_file"
puts $out "Estimates:       estimate_parasitics -global_routing on the stored global routes ($estimate_spef)"
puts $out "                 estimate_parasitics -placement ($placement_spef)"
puts $out ""
puts $out "Layer values against a fit to the extraction, R in kohm/um (limit [expr {round(100 * $layer_limit)}]%)"
puts $out [format "fit over %d routed signal and clock nets, R2 %.4f for R and %.4f for C" \
  [dict get $stats nets] [dict get $stats r_squared_r] [dict get $stats r_squared_c]]
puts $out [format "route overhead over %d routed signal nets over %.0f um" [dict get $residual nets] $min_length_um]
puts $out "(wire R is the file's R less its overhead; routed is the estimate's R per um of detailed route against the extraction's)"
puts $out [format "%-6s %11s %11s %8s %10s %8s %11s %11s %8s %10s" layer "wire R" "extracted" error overhead routed "C fF/um" "extracted" error "length um"]
foreach line $layer_lines {
  puts $out $line
}
puts $out ""
puts $out "Elmore wire delay from the driver to the load pins, load pin capacitance included"
puts $out "routed signal nets over $min_length_um um:    $net_count ($short_count shorter nets left out)"
puts $out "driver-load pairs:                 $pair_count"
puts $out "pairs with zero extracted delay:   [dict get $compared(gate) zero]"
puts $out "loops cut in extracted networks:   $loop_count"
puts $out "load pins without a Liberty pin:   $no_liberty"
puts $out ""
puts $out "Relative error of the estimate. The limits (median [expr {round(100 * $median_limit)}]%,\
95th percentile [expr {round(100 * $p95_limit)}]%) apply to the first line, per net."
puts $out [format "%-31s %26s %27s" "" "largest delay of each net" "every driver-load pair"]
puts $out [format "%-31s %8s %8s %8s %9s %8s %8s" "estimate       reference" median p95 signed median p95 signed]
foreach line $result_lines {
  puts $out $line
}
puts $out ""
puts $out "Largest delay of each net, global route against extraction, by fanout"
puts $out "(last column: median signed error against split segments)"
puts $out [format "%-12s %6s %8s %8s %8s %10s" loads nets median p95 signed split]
foreach line $fanout_lines {
  puts $out $line
}
puts $out ""
puts $out "Largest errors (net, loads, largest extracted ps, largest estimated ps, error)"
foreach row [lrange [lsort -real -decreasing -index 0 [lmap row [dict get $compared(gate) nets] {
  lset row 0 [expr {abs([lindex $row 0])}]
}]] 0 19] {
  lassign $row error name fanout reference estimate
  puts $out [format "  %s %d %.3f %.3f %+.1f%%" $name $fanout $reference $estimate [expr {100 * ($estimate - $reference) / $reference}]]
}
if {[llength $problems]} {
  puts $out ""
  puts $out "Nets not compared"
  foreach problem [lrange $problems 0 49] {
    puts $out "  $problem"
  }
}
puts $out ""
if {[llength $failures]} {
  puts $out "Result: FAIL"
  foreach failure $failures {
    puts $out "  $failure"
  }
} else {
  puts $out "Result: PASS"
}
close $out
puts "check_rc_correlation: wrote $report_file"

if {[llength $failures]} {
  foreach failure $failures {
    puts stderr "check_rc_correlation: FAIL: $failure"
  }
  exit 1
}
puts "check_rc_correlation: PASS"
