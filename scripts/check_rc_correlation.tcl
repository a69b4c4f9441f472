# Layer RC correlation check

set ::layer_rc_procedures_only 1
source [file join [file dirname [info script]] fit_layer_rc.tcl]

# Stop, with the reason in the report as well when its name is known
proc fail {message} {
  puts stderr "check_rc_correlation: FAIL: $message"
  if {[info exists ::report_file]} {
    catch {
      set out [open $::report_file w]
      puts $out "Layer RC correlation\n\nResult: FAIL\n  $message"
      close $out
    }
  }
  exit 1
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
set rules $::platform_kit/rcx_patterns.rules
if {![file readable $rules]} {
  fail "cannot read $rules"
}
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
set_routing_layers -signal [join $::platform_signal_layers -] -clock [join $::platform_clock_layers -]

# Name the routed nets without a stored global route
# The router loads no stored route at all while one routed net has none.
set unguided {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL" && ![llength [$net getGuides]]} {
    lappend unguided [string map {\\ {}} [$net getName]]
  }
}
if {[llength $unguided]} {
  fail "[llength $unguided] routed nets have no stored global route, so no net can be compared\
    ([join [lrange $unguided 0 9] {, }][expr {[llength $unguided] > 10 ? ", ..." : ""}])"
}

# Find the pin access points before the routes are loaded
# The global-route stage ran pin_access, so its routes end in the gcell of each
# pin's access point. The ECO stage writes its database without access points,
# and the estimate then takes the gcell of the pin's shape, which the route
# misses when the pin crosses a gcell edge (3,473 nets of run r19 lost a load
# or their driver). pin_access after the routes are loaded moves no pin.
puts "check_rc_correlation: pin_access"
pin_access
if {![grt::have_routes]} {
  fail "the database has no global routes"
}
puts "check_rc_correlation: layer RC from $layer_rc_file"
source $layer_rc_file
set factor [read_wire_delay_factor $layer_rc_file]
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

# Fit the layers to this extraction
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
puts "check_rc_correlation: extract_parasitics for the straight segments"
if {[catch {straight_segments $block $extracted $rules} segments]} {
  fail "straight segments: $segments"
}
if {[catch {apply_segments $fit $segments} fit]} {
  fail "straight segments: $fit"
}

# Compare the layer values with the fit
set given [read_layer_rc $layer_rc_file]
set layer_lines {}
dict for {layer values} $fit {
  if {$layer eq "fit"} continue
  lassign $values r c length r_error c_error net_count source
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
  if {$source eq "segments"} {
    set count [lindex [segment_values [dict get $segments $layer]] 6]
    set basis "$count segments, $net_count nets"
  } else {
    set basis "$net_count nets"
  }
  lappend layer_lines [format "%-6s %11.4e %11.4e %+7.1f%% %10.3e %+7.1f%% %11.4e %11.4e %+7.1f%% %10.0f  %-24s %s" \
    $layer $wire_r $r [expr {100 * $r_error}] $overhead [expr {100 * $routed_error}] \
    $given_c $c [expr {100 * $c_error}] $length $basis $status]
}
puts "check_rc_correlation: layer fit over [dict get $stats nets] nets"

# Find the load pins and the routed signal nets over the length limit
lassign [load_pin_caps $block] pin_caps no_liberty
lassign [long_signal_nets $block $min_length_um] selected short_count

# Compute the Elmore delays of every side
# Each side is a dict of net to a dict of load pin to delay. A net that cannot
# be compared goes to problems with its reason and fails the check.
set selected_count [expr {[llength $selected] / 2}]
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
      dict lappend problems $name "not in the $source SPEF"
      break
    }
    set outcome [elmore_delays [dict get [set $source] $name] $pin_caps $split $check]
    if {[lindex $outcome 0] ne "ok"} {
      dict lappend problems $name "$side [lindex $outcome 1]"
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
puts "check_rc_correlation: delays of [dict size [dict get $sides extracted]] of $selected_count nets computed"

# Compare the wire delay factor with this extraction's
if {[dict size [dict get $sides extracted]] > 0} {
  lassign [wire_delay_factor [dict get $sides extracted] [dict get $sides split]] measured_factor
  set factor_error [expr {$factor / $measured_factor - 1}]
  if {abs($factor_error) > $layer_limit} {
    lappend failures [format "wire delay factor %.4f off the extraction's %.4f by %+.1f%%" \
      $factor $measured_factor [expr {100 * $factor_error}]]
  }
} else {
  set measured_factor nan
  set factor_error nan
}

# Scale the estimates by the file's factor
foreach side {estimated placed} {
  dict set sides ${side}_factor [dict map {name loads} [dict get $sides $side] {
    dict map {load value} $loads {expr {$factor * $value}}
  }]
}

# Compare one estimate with one reference
# Returns the relative errors of every driver-load pair and of every net's
# largest delay, the latter as {error net fanout reference estimate}. A net
# with a load missing from the estimate or without any extracted delay gives
# no row, and its name and reason go to missing.
proc compare_delays {reference estimate} {
  set pair_errors {}
  set net_rows {}
  set zero 0
  set missing {}
  dict for {name loads} $reference {
    set absent [lmap load [dict keys $loads] {
      expr {[dict exists $estimate $name $load] ? [continue] : $load}
    }]
    if {[llength $absent]} {
      lappend missing $name "load [lindex $absent 0] not in the estimate"
      continue
    }
    set largest_reference 0.0
    set largest_estimate 0.0
    set errors {}
    dict for {load value} $loads {
      set guess [dict get $estimate $name $load]
      set largest_reference [expr {max($largest_reference, $value)}]
      set largest_estimate [expr {max($largest_estimate, $guess)}]
      if {$value <= 0.0} {
        incr zero
        continue
      }
      lappend errors [expr {($guess - $value) / $value}]
    }
    if {$largest_reference <= 0.0} {
      lappend missing $name "no extracted delay to any load"
      continue
    }
    lappend pair_errors {*}$errors
    lappend net_rows [list [expr {($largest_estimate - $largest_reference) / $largest_reference}] \
      $name [dict size $loads] $largest_reference $largest_estimate]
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

# Keep the rows of nets with loads in a range
proc rows_in {rows low high} {
  return [lmap row $rows {
    if {[lindex $row 2] < $low || [lindex $row 2] > $high} continue
    set row
  }]
}

set comparisons {
  gate  estimated_factor extracted "global route   extraction"
  plain estimated        extracted "  without factor"
  split estimated_factor split     "global route   coupling split"
  place placed_factor    extracted "placement      extraction"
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
foreach {name reason} [dict get $compared(gate) missing] {
  dict lappend problems $name "global route $reason"
}
set pair_count [llength [dict get $compared(gate) pairs]]
set net_count [llength [dict get $compared(gate) nets]]
set not_compared [dict size $problems]
puts "check_rc_correlation: $net_count of $selected_count nets and $pair_count driver-load pairs compared"

# Break the gated comparison down by fanout
set fanout_lines {}
foreach {low high} {1 1 2 4 5 10 11 1000000} {
  set rows [rows_in [dict get $compared(gate) nets] $low $high]
  if {[llength $rows] == 0} continue
  lassign [summarize [lmap row $rows {lindex $row 0}]] median p95 signed
  set split_signed [lindex [summarize [lmap row [rows_in [dict get $compared(split) nets] $low $high] {lindex $row 0}]] 2]
  set range [expr {$high > 1000 ? "$low and more" : ($low == $high ? $low : "$low to $high")}]
  lappend fanout_lines [format "%-12s %6d %7.1f%% %7.1f%% %+7.1f%% %+9.1f%%" $range [llength $rows] \
    [expr {100 * $median}] [expr {100 * $p95}] [expr {100 * $signed}] [expr {100 * $split_signed}]]
}

# Count the loads of every routed signal net
set load_counts {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  lappend load_counts $loads
}

# Buffers for a tree in which no net drives more than bound loads
proc tree_buffers {loads bound} {
  set buffers 0
  while {$loads > $bound} {
    set loads [expr {($loads + $bound - 1) / $bound}]
    incr buffers $loads
  }
  return $buffers
}

# Break the gated comparison down by fanout bound
set bound_lines {}
foreach bound {8 10 12 16} {
  set over 0
  set buffers 0
  foreach loads $load_counts {
    if {$loads > $bound} {
      incr over
      incr buffers [tree_buffers $loads $bound]
    }
  }
  set rows [rows_in [dict get $compared(gate) nets] 1 $bound]
  lassign [summarize [lmap row $rows {lindex $row 0}]] median p95 signed
  lappend bound_lines [format "%-6d %8d %8d %8d %7.1f%% %7.1f%% %+7.1f%%" $bound $over $buffers [llength $rows] \
    [expr {100 * $median}] [expr {100 * $p95}] [expr {100 * $signed}]]
}

# Apply the limits to the largest delay of each net
# Every selected net is either compared or named as not compared.
lassign $figures(gate) median_abs p95_abs median_signed
if {$not_compared} {
  set first [lrange [dict keys $problems] 0 2]
  lappend failures "$not_compared of $selected_count routed signal nets over $min_length_um um could not be compared\
    ([join $first {, }][expr {$not_compared > 3 ? ", ..." : ""}])"
}
if {$net_count + $not_compared != $selected_count} {
  lappend failures "[expr {$selected_count - $net_count - $not_compared}] routed signal nets over $min_length_um um neither\
    compared nor named"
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
puts $out "Estimates:       estimate_parasitics -global_routing on the stored global routes, pins placed by pin_access"
puts $out "                 ($estimate_spef)"
puts $out "                 estimate_parasitics -placement ($placement_spef)"
puts $out ""
puts $out "Layer values against a fit to the extraction, R in kohm/um (limit [expr {round(100 * $layer_limit)}]%)"
puts $out [format "fit over %d routed signal and clock nets, R2 %.4f for R and %.4f for C" \
  [dict get $stats nets] [dict get $stats r_squared_r] [dict get $stats r_squared_c]]
puts $out [format "route overhead over %d routed signal nets over %.0f um" [dict get $residual nets] $min_length_um]
puts $out "(wire R is the file's R less its overhead; routed is the estimate's R per um of detailed route against the extraction's;"
puts $out "a layer fitted on segments takes the straight single-layer segments of its signal nets)"
puts $out [format "%-6s %11s %11s %8s %10s %8s %11s %11s %8s %10s  %-24s" layer "wire R" "extracted" error overhead routed \
  "C fF/um" "extracted" error "length um" "fitted on"]
foreach line $layer_lines {
  puts $out $line
}
puts $out ""
puts $out "Elmore wire delay from the driver to the load pins, load pin capacitance included"
puts $out "routed signal nets over $min_length_um um:    $selected_count"
puts $out "nets compared:                     $net_count"
puts $out "nets not compared:                 $not_compared[expr {$not_compared ? { (listed below)} : { (none left out)}}]"
puts $out "shorter routed signal nets:        $short_count"
puts $out "driver-load pairs:                 $pair_count"
puts $out "pairs with zero extracted delay:   [dict get $compared(gate) zero]"
puts $out "loops cut in extracted networks:   $loop_count"
puts $out "load pins without a Liberty pin:   $no_liberty"
puts $out [format "wire delay factor:                 %.4f in the layer RC file, %.4f measured (%+.1f%%)" \
  $factor $measured_factor [expr {100 * $factor_error}]]
puts $out ""
puts $out "Relative error of the estimate, times the wire delay factor except on the second line."
puts $out "The limits (median [expr {round(100 * $median_limit)}]%, 95th percentile [expr {round(100 * $p95_limit)}]%) apply to the first line, per net."
puts $out [format "%-31s %26s %27s" "" "largest delay of each net" "every driver-load pair"]
puts $out [format "%-31s %8s %8s %8s %9s %8s %8s" "estimate       reference" median p95 signed median p95 signed]
foreach line $result_lines {
  puts $out $line
}
puts $out ""
puts $out "Largest delay of each net, first line by fanout"
puts $out "(last column: median signed error against the coupling split)"
puts $out [format "%-12s %6s %8s %8s %8s %10s" loads nets median p95 signed split]
foreach line $fanout_lines {
  puts $out $line
}
puts $out ""
puts $out "Fanout bounds: routed signal nets over each bound, buffers for trees within it,"
puts $out "and the first line over the compared nets within it"
puts $out [format "%-6s %8s %8s %8s %8s %8s %8s" bound over buffers nets median p95 signed]
foreach line $bound_lines {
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
if {$not_compared} {
  puts $out ""
  puts $out "Nets not compared"
  dict for {name reasons} $problems {
    puts $out "  $name: [join $reasons {; }]"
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
