# Shared OpenROAD set-up and checks

source $::env(PLATFORM_DIR)/platform.tcl
set_thread_count $::env(THREADS)
set ::run_dir $::env(RUN_DIR)
set ::report_dir $::run_dir/reports
file mkdir $::report_dir

proc fail {message} {
  puts stderr "FLOW ERROR: $message"
  exit 1
}

# Read LEF and the SS corner
# STA-1212 flags timing groups on output pins in the kit's Liberty, which are ignored.
proc load_libraries {} {
  suppress_message STA 1212
  foreach lef $::platform_lef {
    read_lef $lef
  }
  foreach lib $::platform_lib(SS) {
    read_liberty $lib
  }
}

proc set_routing_and_rc {} {
  set_routing_layers -signal [join $::platform_signal_layers -] -clock [join $::platform_clock_layers -]
  source [file join [file dirname [info script]] layer_rc_fitted.tcl]
}

# Apply the one don't-use list
proc apply_dont_use {} {
  foreach pattern $::platform_dont_use {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

# Read the mode's SDC, failing on any name that matches nothing
proc read_constraints {files} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::unchecked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::unchecked_QUERY {*}$args]
      if {"-quiet" ni $args && "-of_objects" ni $args} {
        set options {}
        set patterns {}
        for {set i 0} {$i < [llength $args]} {incr i} {
          set arg [lindex $args $i]
          if {$arg eq "-filter"} {
            lappend options $arg [lindex $args [incr i]]
          } elseif {[string index $arg 0] eq "-"} {
            lappend options $arg
          } else {
            lappend patterns {*}$arg
          }
        }
        foreach pattern $patterns {
          if {[llength [::unchecked_QUERY -quiet {*}$options $pattern]] == 0} {
            error "constraint matches nothing: QUERY $pattern"
          }
        }
      }
      return $found
    }]
  }
  set failed [catch {
    foreach file $files {
      puts "read_constraints: $file"
      read_sdc $file
    }
  } message]
  foreach query $queries {
    rename ::$query {}
    rename ::unchecked_$query ::$query
  }
  if {$failed} {
    fail "SDC: $message"
  }
}

# Release scan_enable for implementation
# With the case analysis, repair_design leaves the enable's net of several
# thousand pins unbuffered. Its paths are cut here because shift timing is
# repaired against the shift mode's constraints.
proc release_scan_enable {} {
  unset_case_analysis [get_ports scan_enable]
  set_false_path -from [get_ports scan_enable]
}

# Hold scan_enable again as the functional mode does
proc hold_scan_enable {} {
  unset_path_exceptions -from [get_ports scan_enable]
  set_case_analysis 0 [get_ports scan_enable]
}

# Fail on unconstrained endpoints
proc check_constrained {stage} {
  set report $::report_dir/${stage}_check_setup.txt
  tee -file $report -quiet {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
  set in [open $report r]
  set text [string trim [read $in]]
  close $in
  if {$text ne ""} {
    puts $text
    fail "check_setup found problems, see $report"
  }
  puts "check_setup: clean"
}

# Connect supplies and fail on any unconnected supply pin
proc connect_supplies {} {
  set block [ord::get_db_block]
  foreach {name type} {VDD POWER VSS GROUND} {
    if {[$block findNet $name] eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      $net setSpecial
      $net setSigType $type
    }
  }
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    fail "$open supply pins unconnected"
  }
  puts "supplies: every supply pin connected"
}

# Count SLVT cells against the cap
proc check_slvt {stage} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set pct [expr {$total ? 100.0 * $slvt / $total : 0.0}]
  puts [format "slvt: %d of %d cells (%.1f%%) after %s, cap %s%%" $slvt $total $pct $stage $::env(SLVT_CAP_PCT)]
  if {$pct > $::env(SLVT_CAP_PCT)} {
    fail "SLVT cells exceed the cap after $stage"
  }
}

# Check macros: inside the core, on the grid, not overlapping, not moved
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set errors {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend errors "[$inst getName] outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend errors "[$inst getName] off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend errors "[$inst getName] is not fixed ([$inst getPlacementStatus])"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend errors "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $errors]} {
    foreach error $errors { puts $error }
    fail "illegal macro placement"
  }
  puts "macros: [llength $macros] placed legally"
}

# Check every placed standard cell is within 30 um of a tap in its row
proc check_taps {stage {limit_um 30}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$limit_um * $dbu}]
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      set box [$inst getBBox]
      dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set far 0
  set checked 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
    incr checked
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set nearest inf
    if {[dict exists $taps [$box yMin]]} {
      foreach tap [dict get $taps [$box yMin]] {
        set nearest [expr {min($nearest, abs($tap - $x))}]
      }
    }
    if {$nearest > $limit} {
      incr far
      if {$far <= 10} {
        puts "far from a tap: [$inst getName] at [expr {$x / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
      }
    }
  }
  puts "taps: $checked cells checked after $stage, $far beyond $limit_um um"
  if {$far} {
    fail "$far cells beyond $limit_um um of a tap"
  }
}

# Clear the pin access points
# pin_access stores them in a thread-dependent order, so two runs would write
# different databases, and the detailed router computes them again.
proc clear_pin_access {} {
  set patterns 0
  foreach inst [[ord::get_db_block] getInsts] {
    set patterns [expr {max($patterns, [$inst getPinAccessIdx] + 1)}]
    $inst setPinAccessIdx -1
  }
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          for {set index 0} {$index < $patterns} {incr index} {
            $mpin clearPinAccess $index
          }
        }
      }
    }
  }
}
