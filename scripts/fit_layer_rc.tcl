# Layer RC fit from extraction

# Read the nets of a SPEF file
# Names lose their escapes so that both SPEF writers and the database agree.
# Each net holds its total capacitance (fF), its connections, node and
# coupling capacitances (fF) and resistors (kohm), with nodes left as written.
proc read_spef_nets {file} {
  set in [open $file r]
  fconfigure $in -buffersize 4000000
  set r_scale 1.0
  set c_scale 1.0
  set names [dict create]
  set nets [dict create]
  set section header
  set net ""
  set line_number 0
  while {[gets $in line] >= 0} {
    incr line_number
    set words [regexp -inline -all {\S+} $line]
    if {[llength $words] == 0 || [string match //* [lindex $words 0]]} continue
    set key [lindex $words 0]
    switch -- $key {
      *C_UNIT {
        set c_scale [expr {[lindex $words 1] * [dict get {FF 1.0 PF 1e3 NF 1e6} [string toupper [lindex $words 2]]]}]
        continue
      }
      *R_UNIT {
        set r_scale [expr {[lindex $words 1] * [dict get {OHM 1e-3 KOHM 1.0} [string toupper [lindex $words 2]]]}]
        continue
      }
      *NAME_MAP { set section names; continue }
      *PORTS { set section ports; continue }
      *D_NET {
        set net [spef_name $names [lindex $words 1]]
        set raw [lindex $words 1]
        dict set nets $net [dict create raw $raw cap [expr {[lindex $words 2] * $c_scale}] \
          conn {} caps {} couplings {} res {}]
        set section dnet
        continue
      }
      *CONN { set section conn; continue }
      *CAP { set section cap; continue }
      *RES { set section res; continue }
      *END {
        set section between
        set net ""
        continue
      }
    }
    switch -- $section {
      names {
        if {[string index $key 0] eq "*" && [llength $words] == 2} {
          dict set names $key [string map {\\ {}} [lindex $words 1]]
          continue
        }
      }
      ports { if {[llength $words] >= 2} continue }
      conn {
        if {$key in {*I *P} && [llength $words] >= 3} {
          set token [lindex $words 1]
          dict with nets $net {
            lappend conn [list $token [spef_name $names $token] [string index $key 1][lindex $words 2]]
          }
          continue
        }
      }
      cap {
        if {[llength $words] == 3} {
          dict with nets $net {
            lappend caps [lindex $words 1] [expr {[lindex $words 2] * $c_scale}]
          }
          continue
        } elseif {[llength $words] == 4} {
          dict with nets $net {
            lappend couplings [lindex $words 1] [lindex $words 2] [expr {[lindex $words 3] * $c_scale}]
          }
          continue
        }
      }
      res {
        if {[llength $words] == 4} {
          dict with nets $net {
            lappend res [lindex $words 1] [lindex $words 2] [expr {[lindex $words 3] * $r_scale}]
          }
          continue
        }
      }
      header - between { continue }
    }
    close $in
    error "$file line $line_number: cannot parse '$line'"
  }
  close $in
  if {[dict size $nets] == 0} {
    error "$file: no nets"
  }
  return $nets
}

# Resolve a name-map index and drop escapes
proc spef_name {names token} {
  if {[string index $token 0] eq "*"} {
    set colon [string first : $token]
    if {$colon < 0} {
      set key $token
      set rest ""
    } else {
      set key [string range $token 0 [expr {$colon - 1}]]
      set rest [string range $token $colon end]
    }
    if {[dict exists $names $key]} {
      return [dict get $names $key]$rest
    }
  }
  return [string map {\\ {}} $token]
}

# Read the platform's layer RC lines
proc read_platform_rc {file} {
  set in [open $file r]
  set lines {}
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*set_(layer|wire)_rc\s} $line]} {
      lappend lines [string trim $line]
    }
  }
  close $in
  if {[llength $lines] == 0} {
    error "no set_layer_rc lines in $file"
  }
  return $lines
}

# Read -layer values from a layer RC file
# Each layer gets {R C overhead}, the overhead from a comment above its line.
proc read_layer_rc {file} {
  set in [open $file r]
  set values [dict create]
  set overheads [dict create]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)(?:\s+-capacitance\s+(\S+))?} $line -> layer r c]} {
      dict set values $layer [list $r $c [expr {[dict exists $overheads $layer] ? [dict get $overheads $layer] : 0.0}]]
    } elseif {[regexp {^#\s*overhead\s+(\S+)\s+(\S+)\s*$} $line -> layer value]} {
      dict set overheads $layer $value
    }
  }
  close $in
  return $values
}

# Solve a least-squares system from its normal equations
proc solve_normal {matrix vector} {
  set n [llength $vector]
  for {set i 0} {$i < $n} {incr i} {
    lset matrix $i [concat [lindex $matrix $i] [lindex $vector $i]]
  }
  for {set column 0} {$column < $n} {incr column} {
    set pivot $column
    for {set row $column} {$row < $n} {incr row} {
      if {abs([lindex $matrix $row $column]) > abs([lindex $matrix $pivot $column])} {
        set pivot $row
      }
    }
    if {[lindex $matrix $pivot $column] == 0.0} {
      error "singular fit: a layer has no routed length"
    }
    set swap [lindex $matrix $column]
    lset matrix $column [lindex $matrix $pivot]
    lset matrix $pivot $swap
    for {set row 0} {$row < $n} {incr row} {
      if {$row == $column} continue
      set factor [expr {[lindex $matrix $row $column] / [lindex $matrix $column $column]}]
      for {set k $column} {$k <= $n} {incr k} {
        lset matrix $row $k [expr {[lindex $matrix $row $k] - $factor * [lindex $matrix $column $k]}]
      }
    }
  }
  set solution {}
  for {set i 0} {$i < $n} {incr i} {
    lappend solution [expr {[lindex $matrix $i $n] / [lindex $matrix $i $i]}]
  }
  return $solution
}

# Fit layer R and C from the extracted nets
# Every routed signal and clock net gives one row: its wire length on M2 to
# M7 against its total extracted capacitance, and against its total extracted
# resistance less the cut resistance of its vias. The result is a dict of
# layer to {R kohm/um, C fF/um, length um, R error, C error}, with standard
# errors of the fit, and statistics under the key "fit".
proc fit_layer_rc {block nets} {
  set tech [$block getTech]
  set dbu [$block getDbUnitsPerMicron]
  set layers {M2 M3 M4 M5 M6 M7}
  set routing {}
  foreach name $layers {
    lappend routing [[$tech findLayer $name] getNumber]
  }
  set other_layers {}
  foreach name {M1 M8 M9} {
    lappend other_layers [[$tech findLayer $name] getNumber]
  }
  set cuts {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
      lappend cuts [$layer getNumber] [expr {[$layer getResistance] * 1e-3}]
    }
  }

  # Sum the normal equations
  set size [llength $layers]
  set zero [lrepeat $size 0.0]
  set xx [lrepeat $size $zero]
  set xr $zero
  set xc $zero
  set rows {}
  set missing 0
  set other 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set name [string map {\\ {}} [$net getName]]
    if {![dict exists $nets $name]} {
      incr missing
      continue
    }
    set lengths [drt::route_layer_lengths $wire]
    set x {}
    foreach number $routing {
      lappend x [expr {[lindex $lengths $number] / double($dbu)}]
    }
    foreach number $other_layers {
      set other [expr {$other + [lindex $lengths $number] / double($dbu)}]
    }
    set via_r 0.0
    foreach {number kohm} $cuts {
      set via_r [expr {$via_r + [lindex $lengths $number] * $kohm}]
    }
    set data [dict get $nets $name]
    set total_r 0.0
    foreach {a b value} [dict get $data res] {
      set total_r [expr {$total_r + $value}]
    }
    set wire_r [expr {$total_r - $via_r}]
    set total_c [dict get $data cap]
    for {set i 0} {$i < $size} {incr i} {
      set xi [lindex $x $i]
      if {$xi == 0.0} continue
      lset xr $i [expr {[lindex $xr $i] + $xi * $wire_r}]
      lset xc $i [expr {[lindex $xc $i] + $xi * $total_c}]
      for {set j 0} {$j < $size} {incr j} {
        lset xx $i $j [expr {[lindex $xx $i $j] + $xi * [lindex $x $j]}]
      }
    }
    lappend rows [list $x $wire_r $total_c]
  }
  set used [llength $rows]
  if {$used <= $size} {
    error "only $used routed nets of the database are in the SPEF"
  }
  set r_fit [solve_normal $xx $xr]
  set c_fit [solve_normal $xx $xc]

  # Measure residuals and spread
  set length_sum $zero
  set r_sum 0.0
  set c_sum 0.0
  set r_residual 0.0
  set c_residual 0.0
  foreach row $rows {
    lassign $row x wire_r total_c
    set r_model 0.0
    set c_model 0.0
    for {set i 0} {$i < $size} {incr i} {
      set r_model [expr {$r_model + [lindex $x $i] * [lindex $r_fit $i]}]
      set c_model [expr {$c_model + [lindex $x $i] * [lindex $c_fit $i]}]
      lset length_sum $i [expr {[lindex $length_sum $i] + [lindex $x $i]}]
    }
    set r_sum [expr {$r_sum + $wire_r}]
    set c_sum [expr {$c_sum + $total_c}]
    set r_residual [expr {$r_residual + ($wire_r - $r_model) ** 2}]
    set c_residual [expr {$c_residual + ($total_c - $c_model) ** 2}]
  }
  set r_mean [expr {$r_sum / $used}]
  set c_mean [expr {$c_sum / $used}]
  set r_spread 0.0
  set c_spread 0.0
  foreach row $rows {
    lassign $row x wire_r total_c
    set r_spread [expr {$r_spread + ($wire_r - $r_mean) ** 2}]
    set c_spread [expr {$c_spread + ($total_c - $c_mean) ** 2}]
  }

  # Take standard errors from the inverse normal matrix
  set r_variance [expr {$r_residual / ($used - $size)}]
  set c_variance [expr {$c_residual / ($used - $size)}]
  set result [dict create]
  for {set i 0} {$i < $size} {incr i} {
    set unit $zero
    lset unit $i 1.0
    set diagonal [lindex [solve_normal $xx $unit] $i]
    dict set result [lindex $layers $i] [list [lindex $r_fit $i] [lindex $c_fit $i] [lindex $length_sum $i] \
      [expr {sqrt($r_variance * $diagonal)}] [expr {sqrt($c_variance * $diagonal)}]]
  }
  dict set result fit [dict create nets $used missing $missing \
    r_squared_r [expr {1.0 - $r_residual / $r_spread}] \
    r_squared_c [expr {1.0 - $c_residual / $c_spread}] \
    other_layer_um $other]
  return $result
}

# Fit the route overhead of each layer
# Every routed signal net over min_length_um gives one row: its
# detailed-route length on M2 to M7 against its total extracted resistance
# less that of its global-route estimate. The result is a dict of layer to
# the resistance per um that the estimate lacks, and the number of nets.
proc fit_route_overhead {block extracted estimated min_length_um} {
  set tech [$block getTech]
  set dbu [$block getDbUnitsPerMicron]
  set layers {M2 M3 M4 M5 M6 M7}
  set routing {}
  foreach name $layers {
    lappend routing [[$tech findLayer $name] getNumber]
  }
  set size [llength $layers]
  set zero [lrepeat $size 0.0]
  set xx [lrepeat $size $zero]
  set xy $zero
  set used 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set lengths [drt::route_layer_lengths $wire]
    set x {}
    foreach number $routing {
      lappend x [expr {[lindex $lengths $number] / double($dbu)}]
    }
    if {[tcl::mathop::+ {*}$x] <= $min_length_um} continue
    set name [string map {\\ {}} [$net getName]]
    if {![dict exists $extracted $name] || ![dict exists $estimated $name]} {
      error "net $name is missing from a SPEF"
    }
    set difference 0.0
    foreach {a b value} [dict get $extracted $name res] {
      set difference [expr {$difference + $value}]
    }
    foreach {a b value} [dict get $estimated $name res] {
      set difference [expr {$difference - $value}]
    }
    for {set i 0} {$i < $size} {incr i} {
      set xi [lindex $x $i]
      if {$xi == 0.0} continue
      lset xy $i [expr {[lindex $xy $i] + $xi * $difference}]
      for {set j 0} {$j < $size} {incr j} {
        lset xx $i $j [expr {[lindex $xx $i $j] + $xi * [lindex $x $j]}]
      }
    }
    incr used
  }
  if {$used <= $size} {
    error "only $used routed nets over $min_length_um um"
  }
  set result [dict create]
  foreach layer $layers value [solve_normal $xx $xy] {
    dict set result $layer $value
  }
  dict set result nets $used
  return $result
}

# Stop here when sourced for the procedures only
if {[info exists ::layer_rc_procedures_only]} return

# Read the routed database and its extraction
foreach name {RC_ODB RC_SPEF RC_OUTPUT PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    puts stderr "fit_layer_rc: $name is not set"
    exit 1
  }
}
source $::env(PLATFORM_DIR)/platform.tcl
set platform_rc $::platform_kit/setRC.tcl
set platform_lines [read_platform_rc $platform_rc]
puts "fit_layer_rc: reading $::env(RC_ODB)"
read_db $::env(RC_ODB)

# Check the flow's units, which the layer RC file is written in
suppress_message STA 1212
foreach lib $::platform_lib(SS) {
  read_liberty $lib
}
if {abs([sta::unit_scale resistance] / 1e3 - 1) > 1e-6 || abs([sta::unit_scale capacitance] / 1e-15 - 1) > 1e-6} {
  puts stderr "fit_layer_rc: the libraries' units are not kohm and fF"
  exit 1
}

set block [ord::get_db_block]
puts "fit_layer_rc: reading $::env(RC_SPEF)"
set nets [read_spef_nets $::env(RC_SPEF)]
puts "fit_layer_rc: [dict size $nets] nets in the SPEF"

# Fit and report
set fit [fit_layer_rc $block $nets]
set stats [dict get $fit fit]
puts [format "fit_layer_rc: %d nets, %d routed nets not in the SPEF, R2 %.4f for R and %.4f for C" \
  [dict get $stats nets] [dict get $stats missing] [dict get $stats r_squared_r] [dict get $stats r_squared_c]]
if {[dict get $stats missing] > 0} {
  puts stderr "fit_layer_rc: routed nets are missing from the SPEF, so the SPEF is not this database's"
  exit 1
}
if {[dict get $stats other_layer_um] > 0} {
  puts stderr "fit_layer_rc: signal wires on M1, M8 or M9, which the fit leaves out"
  exit 1
}
puts [format "%-6s %12s %10s %12s %10s %12s" layer "R kohm/um" "R error" "C fF/um" "C error" "length um"]
dict for {layer values} $fit {
  if {$layer eq "fit"} continue
  lassign $values r c length r_error c_error
  puts [format "%-6s %12.5e %10.2e %12.5e %10.2e %12.0f" $layer $r $r_error $c $c_error $length]
}

# Estimate on the stored global routes with the wire values
set wire_lines {}
foreach line $platform_lines {
  if {[regexp {^set_layer_rc\s+-layer\s+(M[2-7])\s} $line -> layer]} {
    lassign [dict get $fit $layer] r c
    set line [format "set_layer_rc -layer %s -resistance %.5E -capacitance %.5E" $layer $r $c]
  }
  lappend wire_lines $line
}
lappend wire_lines "set_layer_rc -layer M8 -resistance 8.4e-3" "set_layer_rc -layer M9 -resistance 8.9e-3"
if {![grt::have_routes]} {
  puts stderr "fit_layer_rc: the database has no global routes"
  exit 1
}
set_routing_layers -signal [join $::platform_signal_layers -] -clock [join $::platform_clock_layers -]
foreach line $wire_lines {
  eval $line
}
set estimate_spef [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] fit_layer_rc_[pid].spef]
puts "fit_layer_rc: estimate_parasitics -global_routing"
estimate_parasitics -global_routing -spef_file $estimate_spef
set estimated [read_spef_nets $estimate_spef]
file delete $estimate_spef

# Fit the resistance the detailed routes add per layer
set overhead [fit_route_overhead $block $nets $estimated 20.0]
puts "fit_layer_rc: route overhead over [dict get $overhead nets] nets over 20 um"
puts [format "%-6s %12s %12s %8s" layer "wire R" "overhead" share]
foreach layer {M2 M3 M4 M5 M6 M7} {
  set r [lindex [dict get $fit $layer] 0]
  set extra [dict get $overhead $layer]
  puts [format "%-6s %12.5e %12.5e %+7.1f%%" $layer $r $extra [expr {100 * $extra / $r}]]
}

# Write the layer RC file
# M1, the vias and the wire RC for placement stay at the platform's values.
set out [open $::env(RC_OUTPUT) w]
puts $out "# Layer RC for placement and repair"
puts $out "# Generated by scripts/fit_layer_rc.tcl, do not edit."
set fit_source "[file tail $::env(RC_ODB)] and [file tail $::env(RC_SPEF)]"
if {[info exists ::env(RC_SOURCE)]} {
  set fit_source $::env(RC_SOURCE)
}
puts $out "# M2 to M7 are fitted to $fit_source"
puts $out [format "# over %d nets (R2 %.4f for R, %.4f for C). The other lines are the platform's setRC.tcl." \
  [dict get $stats nets] [dict get $stats r_squared_r] [dict get $stats r_squared_c]]
puts $out [format "# The resistance of M2 to M7 is the wire value plus the overhead (kohm/um) that the detailed routes\n# of %d nets over 20 um add to their global routes, mostly by via hops." [dict get $overhead nets]]
puts $out ""
puts $out "# Set the fitted layers and the platform's values"
foreach line $wire_lines {
  if {[regexp {^set_layer_rc\s+-layer\s+(M[2-7])\s} $line -> layer]} {
    lassign [dict get $fit $layer] r c
    set extra [dict get $overhead $layer]
    puts $out [format "# overhead %s %.5E" $layer $extra]
    set line [format "set_layer_rc -layer %s -resistance %.5E -capacitance %.5E" $layer [expr {$r + $extra}] $c]
  }
  if {[regexp {^set_layer_rc\s+-layer\s+M8\s} $line]} {
    puts $out ""
    puts $out "# Add the power-only layers, which the platform leaves without resistance"
  }
  puts $out $line
}
close $out
puts "fit_layer_rc: wrote $::env(RC_OUTPUT)"
