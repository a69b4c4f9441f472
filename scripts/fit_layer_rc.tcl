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

# Read the wire delay factor of a layer RC file, 1.0 when it has none
proc read_wire_delay_factor {file} {
  set in [open $file r]
  set factor 1.0
  while {[gets $in line] >= 0} {
    regexp {^\s*set\s+::layer_rc_wire_delay_factor\s+(\S+)} $line -> factor
  }
  close $in
  return $factor
}

# Routed length of a net by layer number, kept from the first call
# The extraction in straight_segments reorders every wire, which changes
# drt::route_layer_lengths slightly, so each net's lengths are taken once.
proc layer_lengths {net wire} {
  set id [$net getId]
  if {![info exists ::route_lengths($id)]} {
    set ::route_lengths($id) [drt::route_layer_lengths $wire]
  }
  return $::route_lengths($id)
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
# layer to {R kohm/um, C fF/um, length um, R error, C error, nets}, with
# standard errors of the fit, and statistics under the key "fit".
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
    set lengths [layer_lengths $net $wire]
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
  set net_count [lrepeat $size 0]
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
      if {[lindex $x $i] > 0.0} {
        lset net_count $i [expr {[lindex $net_count $i] + 1}]
      }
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
      [expr {sqrt($r_variance * $diagonal)}] [expr {sqrt($c_variance * $diagonal)}] [lindex $net_count $i]]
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
    set lengths [layer_lengths $net $wire]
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

# Measure the straight segments of each layer
# A SPEF names no layer, so the database is extracted again with the flow's
# command and the segments are read back from it. Every net must agree with
# the given SPEF in total resistance and capacitance, or that SPEF is not
# this database's extraction. A segment counts when it is wire on one layer
# in one direction, without a via, on a signal net (the clock nets carry a
# non-default rule). The result is a dict of layer to a dict of net to
# {length um, R kohm, C fF, segments}.
proc straight_segments {block nets rules} {
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      layer_lengths $net $wire
    }
  }
  define_process_corner -ext_model_index 0 fit
  extract_parasitics -ext_model_file $rules
  set dbu [$block getDbUnitsPerMicron]
  set decoder [odb::dbWireDecoder]
  set result [dict create]
  set mismatched {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set name [string map {\\ {}} [$net getName]]

    # Compare the totals with the SPEF
    set rsegs [$net getRSegs]
    set total_r 0.0
    set total_c 0.0
    foreach rseg $rsegs {
      set total_r [expr {$total_r + 1e-3 * [$rseg getResistance 0]}]
      set total_c [expr {$total_c + [$rseg getCapacitance 0 1.0]}]
    }
    if {![dict exists $nets $name]} {
      lappend mismatched "$name is not in the SPEF"
      continue
    }
    set spef_r 0.0
    foreach {a b value} [dict get $nets $name res] {
      set spef_r [expr {$spef_r + $value}]
    }
    set spef_c [dict get $nets $name cap]
    if {abs($total_r - $spef_r) > 1e-3 * $spef_r + 1e-6 || abs($total_c - $spef_c) > 1e-3 * $spef_c + 1e-5} {
      lappend mismatched [format "%s has %.4g kohm and %.4g fF, the SPEF %.4g kohm and %.4g fF" \
        $name $total_r $total_c $spef_r $spef_c]
      continue
    }
    if {[$net getSigType] ne "SIGNAL"} continue

    # Decode the wire into shapes, each with the junction it continues from
    set shapes [dict create]
    $decoder begin $wire
    set layer ""
    set previous ""
    set x ""
    set y ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set id [$decoder getJunctionId]
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
        set layer [[$decoder getLayer] getName]
        set previous [expr {$op == $odb::dbWireDecoder_PATH ? "" : [$decoder getJunctionValue]}]
        set x ""
      } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        if {$op == $odb::dbWireDecoder_POINT} {
          lassign [$decoder getPoint] next_x next_y
        } else {
          lassign [$decoder getPoint_ext] next_x next_y
        }
        if {$x eq ""} {
          dict set shapes $id [list start $layer 0 "" $previous]
        } else {
          set direction [expr {$next_x != $x ? "x" : "y"}]
          dict set shapes $id [list wire $layer [expr {abs($next_x - $x) + abs($next_y - $y)}] $direction $previous]
        }
        set previous $id
        set x $next_x
        set y $next_y
      } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom [[$via getBottomLayer] getName]
        dict set shapes $id [list via $layer 0 "" $previous]
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
        set previous $id
      } elseif {$op == $odb::dbWireDecoder_RECT} {
        dict set shapes $id [list rect $layer 0 "" $previous]
      }
    }

    # Walk each segment between inner nodes back to its source node
    foreach rseg $rsegs {
      set source [$rseg getSourceCapNode]
      if {![$source isInternal]} continue
      set source_id [$source getNode]
      set id [$rseg getShapeId]
      set kinds {}
      set length 0
      while {$id ne "" && $id != $source_id && [dict exists $shapes $id]} {
        lassign [dict get $shapes $id] kind layer shape_length direction previous
        if {$kind ne "start"} {
          lappend kinds $kind $layer $direction
          incr length $shape_length
        }
        set id $previous
      }
      if {$id eq "" || $id != $source_id || $length == 0} continue
      set kinds [lsort -unique [lmap {kind layer direction} $kinds {list $kind $layer $direction}]]
      if {[llength $kinds] != 1 || [lindex $kinds 0 0] ne "wire"} continue
      set layer [lindex $kinds 0 1]
      set row [expr {[dict exists $result $layer $name] ? [dict get $result $layer $name] : {0.0 0.0 0.0 0}}]
      lassign $row sum_length sum_r sum_c count
      dict set result $layer $name [list [expr {$sum_length + $length / double($dbu)}] \
        [expr {$sum_r + 1e-3 * [$rseg getResistance 0]}] [expr {$sum_c + [$rseg getCapacitance 0 1.0]}] [incr count]]
    }
  }
  if {[llength $mismatched]} {
    error "[llength $mismatched] nets differ from the SPEF, first [lindex $mismatched 0]"
  }
  return $result
}

# Sum the straight segments of one layer
# Returns {R kohm/um, C fF/um, length um, R error, C error, nets, segments},
# the errors taken over nets, since segments of one net share their
# surroundings.
proc segment_values {per_net} {
  set length 0.0
  set r 0.0
  set c 0.0
  set count 0
  dict for {name row} $per_net {
    lassign $row net_length net_r net_c net_count
    set length [expr {$length + $net_length}]
    set r [expr {$r + $net_r}]
    set c [expr {$c + $net_c}]
    incr count $net_count
  }
  set nets [dict size $per_net]
  if {$nets < 2} {
    return {}
  }
  set r_per_um [expr {$r / $length}]
  set c_per_um [expr {$c / $length}]
  set r_spread 0.0
  set c_spread 0.0
  dict for {name row} $per_net {
    lassign $row net_length net_r net_c
    set r_spread [expr {$r_spread + ($net_r - $r_per_um * $net_length) ** 2}]
    set c_spread [expr {$c_spread + ($net_c - $c_per_um * $net_length) ** 2}]
  }
  set scale [expr {sqrt($nets / ($nets - 1.0)) / $length}]
  return [list $r_per_um $c_per_um $length [expr {$scale * sqrt($r_spread)}] [expr {$scale * sqrt($c_spread)}] \
    $nets $count]
}

# Take a sparsely used layer's values from its straight segments
# A layer with less than share_limit of the fitted wire adds too little to
# any net's total for the per-net fit to resolve, so its R and C are the sums
# over its straight segments instead. The fit's entries gain a last element,
# the source of the values, "nets" or "segments".
proc apply_segments {fit segments {share_limit 0.02}} {
  set total 0.0
  dict for {layer values} $fit {
    if {$layer eq "fit"} continue
    set total [expr {$total + [lindex $values 2]}]
  }
  dict for {layer values} $fit {
    if {$layer eq "fit"} continue
    set source nets
    if {[lindex $values 2] < $share_limit * $total} {
      if {![dict exists $segments $layer] || [llength [set summed [segment_values [dict get $segments $layer]]]] == 0} {
        error "$layer carries [format %.0f [lindex $values 2]] um, but fewer than two nets have straight segments on it"
      }
      set values [lrange $summed 0 5]
      set source segments
    }
    dict set fit $layer [concat $values $source]
  }
  return $fit
}

# Find the Liberty capacitance of every connected input pin
# Returns the pin capacitances by instance:pin and the count of pins without
# a Liberty pin.
proc load_pin_caps {block} {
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
  return [list $pin_caps $no_liberty]
}

# Find the routed signal nets over a length
# Returns a list of net name and routed length, and the count of shorter nets.
proc long_signal_nets {block min_length_um} {
  set dbu [$block getDbUnitsPerMicron]
  set routing {}
  foreach layer [[$block getTech] getLayers] {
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
    set lengths [layer_lengths $net $wire]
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
  return [list $selected $short_count]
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
# set, half of each node's coupling capacitance moves to the node above it,
# which spreads it over its segment as the ground capacitance already is.
# The node capacitance must add up to the net's total when asked. The
# global-route estimate is not asked, because it writes totals about 0.02 fF
# per pin above the sum of its nodes.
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
  set coupling [dict create]
  foreach {a b value} [dict get $data couplings] {
    set node [expr {[dict exists $adjacent $a] ? $a : $b}]
    add_cap coupling $node $value
  }
  set total 0.0
  foreach value [concat [dict values $cap] [dict values $coupling]] {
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

  # Place the node capacitance, then add the load pins
  set down [dict create]
  foreach node $order {
    dict set down $node 0.0
  }
  foreach node $order {
    set value [expr {[dict exists $cap $node] ? [dict get $cap $node] : 0.0}]
    set shared [expr {[dict exists $coupling $node] ? [dict get $coupling $node] : 0.0}]
    set up [lindex [dict get $parent $node] 0]
    if {$split && $up ne ""} {
      dict set down $up [expr {[dict get $down $up] + 0.5 * $shared}]
      set shared [expr {0.5 * $shared}]
    }
    dict set down $node [expr {[dict get $down $node] + $value + $shared}]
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

# Measure the wire delay factor of the extraction
# OpenRCX splits a segment's ground capacitance between its two nodes but
# puts its coupling capacitance on the node farther from the driver, while
# the estimate splits all of it. The factor is the median, over the given
# nets, of each net's largest delay as extracted over the same with the
# coupling split. Both arguments map a net to its loads' delays.
proc wire_delay_factor {extracted split} {
  set ratios {}
  dict for {name loads} $extracted {
    if {![dict exists $split $name]} continue
    set largest [tcl::mathfunc::max {*}[dict values $loads]]
    set largest_split [tcl::mathfunc::max {*}[dict values [dict get $split $name]]]
    if {$largest_split > 0.0} {
      lappend ratios [expr {$largest / $largest_split}]
    }
  }
  if {[llength $ratios] == 0} {
    error "no net to measure the wire delay factor on"
  }
  return [list [percentile [lsort -real $ratios] 0.5] [llength $ratios]]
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

# Fit every layer over the nets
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

# Fit the sparsely used layers from their straight segments
puts "fit_layer_rc: extract_parasitics for the straight segments"
if {[catch {straight_segments $block $nets $::platform_kit/rcx_patterns.rules} segments]} {
  puts stderr "fit_layer_rc: $segments"
  exit 1
}
set net_fit $fit
if {[catch {apply_segments $fit $segments} fit]} {
  puts stderr "fit_layer_rc: $fit"
  exit 1
}
puts [format "%-6s %-36s %-46s %s" "" "fit over nets" "straight segments of signal nets" ""]
puts [format "%-6s %11s %11s %7s %5s %11s %11s %7s %6s %5s %s" layer "R kohm/um" "C fF/um" um nets \
  "R kohm/um" "C fF/um" um count nets used]
dict for {layer values} $fit {
  if {$layer eq "fit"} continue
  lassign [dict get $net_fit $layer] r c length r_error c_error net_count
  set line [format "%-6s %11.5e %11.5e %7.0f %5d" $layer $r $c $length $net_count]
  if {[dict exists $segments $layer] && [llength [set summed [segment_values [dict get $segments $layer]]]]} {
    lassign $summed r c length r_error c_error net_count count
    append line [format " %11.5e %11.5e %7.0f %6d %5d" $r $c $length $count $net_count]
  } else {
    append line [format " %11s %11s %7s %6s %5s" - - - - -]
  }
  puts "$line [lindex $values end]"
}
dict for {layer values} $fit {
  if {$layer eq "fit" || [lindex $values end] ne "segments"} continue
  lassign $values r c length r_error c_error
  puts [format "fit_layer_rc: %s from its straight segments, standard error %.2f%% in R and %.1f%% in C" \
    $layer [expr {100 * $r_error / $r}] [expr {100 * $c_error / $c}]]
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
set min_length_um 20.0
set overhead [fit_route_overhead $block $nets $estimated $min_length_um]
puts "fit_layer_rc: route overhead over [dict get $overhead nets] nets over $min_length_um um"
puts [format "%-6s %12s %12s %8s" layer "wire R" "overhead" share]
foreach layer {M2 M3 M4 M5 M6 M7} {
  set r [lindex [dict get $fit $layer] 0]
  set extra [dict get $overhead $layer]
  puts [format "%-6s %12.5e %12.5e %+7.1f%%" $layer $r $extra [expr {100 * $extra / $r}]]
}

# Measure the wire delay factor over the same nets
lassign [load_pin_caps $block] pin_caps no_liberty
lassign [long_signal_nets $block $min_length_um] selected short_count
set extracted_delays [dict create]
set split_delays [dict create]
foreach {name length} $selected {
  set data [dict get $nets $name]
  set outcome [elmore_delays $data $pin_caps]
  set split_outcome [elmore_delays $data $pin_caps 1]
  if {[lindex $outcome 0] ne "ok" || [lindex $split_outcome 0] ne "ok"} {
    puts stderr "fit_layer_rc: $name: [lindex $outcome 1] [lindex $split_outcome 1]"
    exit 1
  }
  dict set extracted_delays $name [lindex $outcome 1]
  dict set split_delays $name [lindex $split_outcome 1]
}
lassign [wire_delay_factor $extracted_delays $split_delays] factor factor_nets
puts [format "fit_layer_rc: wire delay factor %.4f over %d nets" $factor $factor_nets]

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
dict for {layer values} $fit {
  if {$layer eq "fit" || [lindex $values end] ne "segments"} continue
  lassign [segment_values [dict get $segments $layer]] r c length r_error c_error net_count count
  puts $out [format "# %s carries too little wire for that fit and is the sum of its %d straight segments\n# (%.0f um on %d nets)." \
    $layer $count $length $net_count]
}
puts $out [format "# The resistance of M2 to M7 is the wire value plus the overhead (kohm/um) that the detailed routes\n# of %d nets over %.0f um add to their global routes, mostly by via hops." \
  [dict get $overhead nets] $min_length_um]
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
puts $out ""
puts $out "# Wire delay factor of the extraction, not applied by the flow"
puts $out "# The extraction puts each segment's coupling capacitance on its far node and the estimate"
puts $out [format "# splits it, which makes extracted wire delays longer by this median over %d nets." $factor_nets]
puts $out "# The flow's global-route estimate of data paths is already slower than sign-off's at the"
puts $out "# median (doc/margins.rst), so the factor is left out of its timing."
puts $out [format "# wire delay factor %.4f" $factor]
close $out
puts "fit_layer_rc: wrote $::env(RC_OUTPUT)"
