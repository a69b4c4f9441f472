# Hand-off view check
# Usage: CHECK_ODB=build/saat_slice/9_final.odb CHECK_LEF=LEF CHECK_LIB=LIBERTY openroad -exit -no_splash scripts/check_views.tcl
# Either view may be left out. When flow/views.tcl sources this file, its
# loaded database is the reference and CHECK_ODB is not read.

namespace eval check_views {
  variable errors {}
}

proc check_views::record_error {message} {
  variable errors
  puts "check_views: ERROR $message"
  lappend errors $message
}

proc check_views::finish {} {
  variable errors
  if {[llength $errors]} {
    puts "CHECK_VIEWS: FAIL ([llength $errors] errors)"
    exit 1
  }
  puts "CHECK_VIEWS: PASS"
}

proc check_views::stop {message} {
  record_error $message
  finish
}

# Find the views to check
set check_views::lef_file ""
set check_views::lib_file ""
if {[info exists ::env(CHECK_LEF)]} {
  set check_views::lef_file $::env(CHECK_LEF)
}
if {[info exists ::env(CHECK_LIB)]} {
  set check_views::lib_file $::env(CHECK_LIB)
}
if {$check_views::lef_file eq "" && $check_views::lib_file eq ""} {
  check_views::stop "no view given in CHECK_LEF or CHECK_LIB"
}
foreach file [list $check_views::lef_file $check_views::lib_file] {
  if {$file ne "" && ![file exists $file]} {
    check_views::stop "missing $file"
  }
}

# Read the reference database unless one is loaded
if {[ord::get_db_block] eq "NULL"} {
  if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
    check_views::stop "no database loaded and none given in CHECK_ODB"
  }
  puts "check_views: reading $::env(CHECK_ODB)"
  if {[catch {read_db $::env(CHECK_ODB)} message]} {
    check_views::stop "cannot read $::env(CHECK_ODB): $message"
  }
}

# Collect the ports
namespace eval check_views {
  set block [ord::get_db_block]
  set top [$block getName]
  set ports {}
  set signal_ports {}
  foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] [$bterm getIoType]
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend signal_ports [$bterm getName]
    }
  }
  puts "check_views: $top has [dict size $ports] ports, [llength $signal_ports] of them signals"
}

# Check the LEF abstract
# The file is read by the database's own LEF reader into a library of its
# own, and the macro is compared with the block.
if {$check_views::lef_file ne ""} {
  namespace eval check_views {
    puts "check_views: reading $lef_file"
    set masters_before {}
    foreach lib [[ord::get_db] getLibs] {
      lappend masters_before {*}[$lib getMasters]
    }
    if {[catch {read_lef -library $lef_file} message]} {
      stop "cannot read $lef_file: $message"
    }
    set macros {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {$master ni $masters_before} {
          lappend macros $master
        }
      }
    }
    if {[llength $macros] != 1 || [[lindex $macros 0] getName] ne $top} {
      stop "$lef_file holds [llength $macros] macros ([lmap master $macros {$master getName}]), not one named $top"
    }
    set macro [lindex $macros 0]

    # Compare the size with the die
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set size [format "%.3f x %.3f" [expr {[$macro getWidth] / double($dbu)}] [expr {[$macro getHeight] / double($dbu)}]]
    set die_size [format "%.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
    if {[$macro getWidth] != [$die dx] || [$macro getHeight] != [$die dy]} {
      record_error "LEF size $size um differs from the die, $die_size um"
    } else {
      puts "check_views: LEF size $size um, equal to the die"
    }
    if {[$macro getType] ne "BLOCK"} {
      record_error "LEF class is [$macro getType], not BLOCK"
    }

    # Compare pins with ports
    set pins {}
    foreach mterm [$macro getMTerms] {
      set name [$mterm getName]
      dict set pins $name 1
      if {![dict exists $ports $name]} {
        record_error "LEF pin $name is no port of $top"
        continue
      }
      if {[$mterm getIoType] ne [dict get $ports $name]} {
        record_error "LEF pin $name is [$mterm getIoType], the port is [dict get $ports $name]"
      }
      set shapes 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          incr shapes
          if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$macro getWidth] || [$box yMax] > [$macro getHeight]} {
            record_error "LEF pin $name has a shape outside the outline"
          }
        }
      }
      if {$shapes == 0} {
        record_error "LEF pin $name has no shape"
      }
    }
    set missing 0
    foreach name [dict keys $ports] {
      if {![dict exists $pins $name]} {
        record_error "port $name has no LEF pin"
        incr missing
      }
    }
    puts "check_views: LEF has [dict size $pins] pins, $missing ports without a pin"

    # Count obstructions by layer
    set layers {}
    foreach box [$macro getObstructions] {
      if {[$box getTechLayer] ne "NULL"} {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
    if {![dict size $layers]} {
      record_error "LEF has no obstruction"
    } else {
      puts "check_views: LEF obstructs [join [lsort [dict keys $layers]] { }]"
    }
  }
}

# Check the Liberty timing model
# The model is read back by the timing engine, and its pins and arcs are
# compared with the block's ports.
if {$check_views::lib_file ne ""} {
  namespace eval check_views {
    puts "check_views: reading $lib_file"
    set cells_before [get_lib_cells -quiet */$top]
    if {[catch {read_liberty $lib_file} message]} {
      stop "cannot read $lib_file: $message"
    }
    set cells [get_lib_cells -quiet */$top]
    if {[llength $cells] != [llength $cells_before] + 1} {
      stop "$lib_file holds no cell named $top"
    }
    set cell [lindex $cells end]

    # Compare pins with ports
    # Supply ports are neither required nor refused, because the model
    # has no power pins and writes the supplies as plain inputs.
    set directions {INPUT input OUTPUT output INOUT bidirect}
    set pins {}
    foreach pin [get_lib_pins [get_full_name $cell]/*] {
      if {[$pin is_bus] || [$pin is_bundle]} continue
      set name [get_name $pin]
      set direction [get_property $pin direction]
      dict set pins $name $direction
      if {![dict exists $ports $name]} {
        record_error "Liberty pin $name is no port of $top"
      } elseif {$name in $signal_ports && $direction ne [dict get $directions [dict get $ports $name]]} {
        record_error "Liberty pin $name is $direction, the port is [dict get $ports $name]"
      }
    }
    set missing 0
    foreach name $signal_ports {
      if {![dict exists $pins $name]} {
        record_error "port $name has no Liberty pin"
        incr missing
      }
    }
    puts "check_views: Liberty has [dict size $pins] pins, $missing signal ports without a pin"

    # Count arcs by role
    set roles {}
    set ends {}
    foreach arc_set [$cell timing_arc_sets] {
      dict incr roles [$arc_set role]
      dict set ends [[$arc_set to] name] 1
      set from [$arc_set from]
      if {$from ne "NULL"} {
        dict set ends [$from name] 1
      }
    }
    dict for {role count} $roles {
      puts "check_views: Liberty arcs, $role: $count"
    }
    foreach role {setup hold {Reg Clk to Q}} {
      if {![dict exists $roles $role]} {
        record_error "Liberty has no $role arc"
      }
    }

    # List ports without an arc
    # Ports that are unconnected, tied or held by case analysis in the
    # functional mode have no arc, so they are listed and not refused.
    foreach direction {INPUT OUTPUT} {
      set bare {}
      foreach name $signal_ports {
        if {[dict get $ports $name] eq $direction && ![dict exists $ends $name]} {
          lappend bare $name
        }
      }
      puts "check_views: [string tolower $direction]s without an arc ([llength $bare]): $bare"
    }
  }
}

check_views::finish
