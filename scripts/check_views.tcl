# Hand-off view check
# Usage: CHECK_ODB=build/saat_slice/9_final.odb CHECK_LEF=LEF CHECK_LIB="SS FF" CHECK_MODEL="SS FF"
#   CHECK_NETLIST=NETLIST CHECK_SDC="FUNC SHIFT" [CHECK_REPORT=FILE] openroad -exit -no_splash scripts/check_views.tcl
# Any view may be left out. CHECK_MODEL lists the models as written, in the order of CHECK_LIB.

namespace eval check_views {
  variable item ""
  variable items {}
  variable errors {}
  variable printed_errors 25
}

proc check_views::begin {name} {
  variable item $name
  variable items
  if {![dict exists $items $name]} {
    dict set items $name 0
  }
}

proc check_views::record_error {message} {
  variable item
  variable items
  variable errors
  variable printed_errors
  dict incr items $item
  lappend errors "$item: $message"
  if {[dict get $items $item] <= $printed_errors} {
    puts "check_views: ERROR $item: $message"
  }
}

proc check_views::count {number noun} {
  return "$number $noun[expr {$number == 1 ? "" : "s"}]"
}

proc check_views::finish {} {
  variable items
  variable errors
  variable printed_errors
  set failed 0
  dict for {name number} $items {
    if {$number} {
      set hidden [expr {max(0, $number - $printed_errors)}]
      puts "check_views: $name FAIL ([count $number error][expr {$hidden ? ", $hidden not printed" : ""}])"
      incr failed
    } else {
      puts "check_views: $name PASS"
    }
  }
  if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
    file mkdir [file dirname $::env(CHECK_REPORT)]
    set out [open $::env(CHECK_REPORT) w]
    dict for {name number} $items {
      puts $out [format "%-16s %s" $name [expr {$number ? "FAIL ([count $number error])" : "PASS"}]]
    }
    foreach message $errors {
      puts $out $message
    }
    close $out
  }
  if {$failed} {
    puts "CHECK_VIEWS: FAIL ($failed of [dict size $items] items, [count [llength $errors] error])"
    exit 1
  }
  puts "CHECK_VIEWS: PASS ([dict size $items] items)"
}

proc check_views::stop {message} {
  record_error $message
  finish
}

proc check_views::microns {value} {
  variable dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# Find the views to check
namespace eval check_views {
  begin files
  foreach {name setting} {lef_file CHECK_LEF lib_files CHECK_LIB model_files CHECK_MODEL
                          netlist_file CHECK_NETLIST sdc_files CHECK_SDC} {
    variable $name ""
    if {[info exists ::env($setting)]} {
      set $name $::env($setting)
    }
  }
  if {$lef_file eq "" && $lib_files eq "" && $netlist_file eq "" && $sdc_files eq ""} {
    stop "no view given in CHECK_LEF, CHECK_LIB, CHECK_NETLIST or CHECK_SDC"
  }
  if {[llength $model_files] && [llength $model_files] != [llength $lib_files]} {
    stop "CHECK_MODEL names [llength $model_files] files for [llength $lib_files] in CHECK_LIB"
  }
  foreach file [list $lef_file {*}$lib_files {*}$model_files $netlist_file {*}$sdc_files] {
    if {$file ne "" && ![file exists $file]} {
      stop "missing $file"
    }
  }
}

# Read the reference database and collect its ports
# Directions are kept in the database's terms (INPUT, OUTPUT, INOUT), and
# pin shapes as layer and rectangle from the die's origin.
proc check_views::load_block {file} {
  variable top
  variable dbu
  variable die
  variable ports {}
  variable signal_ports {}
  variable supply_ports {}
  variable port_shapes {}
  puts "check_views: reading $file"
  if {[catch {read_db $file} message]} {
    stop "cannot read $file: $message"
  }
  set block [ord::get_db_block]
  set top [$block getName]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    dict set ports $name [$bterm getIoType]
    if {[$bterm getSigType] in {POWER GROUND}} {
      dict set supply_ports $name [$bterm getSigType]
    } else {
      lappend signal_ports $name
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] \
          [expr {[$box yMin] - [$die yMin]}] [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
      }
    }
    dict set port_shapes $name [lsort $shapes]
  }
  puts "check_views: $top has [dict size $ports] ports, [llength $signal_ports] of them signals,\
    supplies [dict keys $supply_ports]"
  if {"POWER" ni [dict values $supply_ports] || "GROUND" ni [dict values $supply_ports]} {
    record_error "$top has no power or no ground port ([dict keys $supply_ports])"
  }
}

if {![info exists ::env(CHECK_ODB)] || $::env(CHECK_ODB) eq ""} {
  check_views::stop "no database given in CHECK_ODB"
}
check_views::load_block $::env(CHECK_ODB)

# Compare a view's ports with the block's
# Each view gives a dict of port name to direction in the database's terms.
# Supply ports are compared only where the view's kind holds them.
proc check_views::compare_ports {view view_ports {with_supplies 1}} {
  variable ports
  variable signal_ports
  variable supply_ports
  set missing 0
  dict for {name direction} $view_ports {
    if {![dict exists $ports $name]} {
      record_error "$view pin $name is no port of the block"
    } elseif {$direction ne [dict get $ports $name]} {
      record_error "$view pin $name is $direction, the port is [dict get $ports $name]"
    }
  }
  set expected $signal_ports
  if {$with_supplies} {
    lappend expected {*}[dict keys $supply_ports]
  }
  foreach name $expected {
    if {![dict exists $view_ports $name]} {
      record_error "port $name has no $view pin"
      incr missing
    }
  }
  puts "check_views: $view has [dict size $view_ports] pins, $missing ports without a pin"
}

# Check the LEF abstract
# The file is read by the database's own LEF reader into a library of its
# own, and the macro is compared with the block.
proc check_views::check_lef {file} {
  variable top
  variable die
  variable ports
  variable port_shapes
  variable supply_ports
  begin lef
  puts "check_views: reading $file"
  set masters_before {}
  foreach lib [[ord::get_db] getLibs] {
    lappend masters_before {*}[$lib getMasters]
  }
  if {[catch {read_lef -library $file} message]} {
    record_error "cannot read $file: $message"
    return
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
    record_error "$file holds [llength $macros] macros ([lmap master $macros {$master getName}]), not one named $top"
    return
  }
  set macro [lindex $macros 0]

  # Compare the size with the die
  set size "[microns [$macro getWidth]] x [microns [$macro getHeight]]"
  set die_size "[microns [$die dx]] x [microns [$die dy]]"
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
  set shapes {}
  foreach mterm [$macro getMTerms] {
    set name [$mterm getName]
    dict set pins $name [$mterm getIoType]
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [expr {[$box getTechLayer] eq "NULL" ? "-" : [[$box getTechLayer] getName]}]
        lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$macro getWidth] || [$box yMax] > [$macro getHeight]} {
          record_error "LEF pin $name has a shape outside the outline"
        }
      }
    }
    if {![llength $boxes]} {
      record_error "LEF pin $name has no shape"
    }
    dict set shapes $name [lsort $boxes]
  }
  compare_ports LEF $pins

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

  # Compare pin shapes with the routed database
  begin lef_positions
  set compared 0
  dict for {name boxes} $shapes {
    if {![dict exists $port_shapes $name]} continue
    set expected [dict get $port_shapes $name]
    if {$boxes ne $expected} {
      set first [lindex $boxes 0]
      set first_expected [lindex $expected 0]
      record_error "LEF pin $name at [lindex $first 0] ([join [lmap value [lrange $first 1 end] {microns $value}]])\
        differs from the database, [lindex $first_expected 0] ([join [lmap value [lrange $first_expected 1 end] {microns $value}]]),\
        [llength $boxes] and [llength $expected] shapes"
    }
    incr compared
  }
  puts "check_views: LEF pin shapes of $compared pins compared with the database"

  # Check the supply pins
  begin lef_supplies
  dict for {name type} $supply_ports {
    if {![dict exists $pins $name]} {
      record_error "port $name has no LEF pin"
      continue
    }
    set lef_type [[$macro findMTerm $name] getSigType]
    if {$lef_type ne $type} {
      record_error "LEF pin $name is $lef_type, the port is $type"
    } else {
      puts "check_views: LEF pin $name is $lef_type"
    }
  }
  foreach mterm [$macro getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND} && ![dict exists $supply_ports [$mterm getName]]} {
      record_error "LEF pin [$mterm getName] is [$mterm getSigType], but no supply port of the block"
    }
  }

  check_pin_plan $macro $shapes
}

# Check the pin plan on the LEF
# Ring inputs sit on the west edge and ring outputs on the east edge, each bit
# at the height of its partner. Postings sit on the north edge and results on
# the south edge. Every bus is in bit order along its edge, rising or falling.
proc check_views::check_pin_plan {macro shapes} {
  begin pin_plan
  set width [$macro getWidth]
  set height [$macro getHeight]
  set plan {ring_in_* west ring_out_* east post_* north result_* south}
  set off_edge 0
  set out_of_order 0
  set unpaired 0

  # Find each pin's edge and its position along it
  set buses {}
  set places {}
  dict for {name boxes} $shapes {
    set edge ""
    foreach {pattern plan_edge} $plan {
      if {[string match $pattern $name]} {
        set edge $plan_edge
      }
    }
    if {$edge eq "" || ![llength $boxes]} continue
    set x_min [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set y_min [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]]
    set x_max [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    set y_max [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 4}]]
    set touches [dict create west [expr {$x_min == 0}] east [expr {$x_max == $width}] \
      south [expr {$y_min == 0}] north [expr {$y_max == $height}]]
    if {![dict get $touches $edge]} {
      set sides [lmap side {west east south north} {expr {[dict get $touches $side] ? $side : [continue]}}]
      incr off_edge
      record_error "$name is on the [expr {[llength $sides] ? [join $sides { and }] : {no}}] edge, not $edge"
      continue
    }
    if {$edge in {west east}} {
      set place [expr {($y_min + $y_max) / 2.0}]
    } else {
      set place [expr {($x_min + $x_max) / 2.0}]
    }
    dict set places $name $place
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
      dict set buses $bus $bit $place
    }
  }
  foreach {pattern edge} $plan {
    set count [llength [lsearch -all -glob [dict keys $places] $pattern]]
    if {!$count} {
      record_error "no pin $pattern on the $edge edge"
    } else {
      puts "check_views: pin plan: $count pins $pattern on the $edge edge"
    }
  }

  # Check the bit order of each bus
  dict for {bus bits} $buses {
    set order [lsort -integer [dict keys $bits]]
    set step 0
    for {set index 1} {$index < [llength $order]} {incr index} {
      set low [lindex $order [expr {$index - 1}]]
      set high [lindex $order $index]
      set delta [expr {[dict get $bits $high] - [dict get $bits $low]}]
      set sign [expr {$delta > 0 ? 1 : ($delta < 0 ? -1 : 0)}]
      if {$step == 0} {
        set step $sign
      }
      if {$sign == 0 || $sign != $step} {
        incr out_of_order
        record_error "$bus bits $low and $high out of order at [microns [dict get $bits $low]]\
          and [microns [dict get $bits $high]] um"
      }
    }
  }

  # Pair the ring bits across the block
  set pairs 0
  dict for {name place} $places {
    if {![string match ring_in_* $name]} continue
    set partner ring_out_[string range $name 8 end]
    if {![dict exists $places $partner]} {
      record_error "$name has no partner $partner on the east edge"
      continue
    }
    set partner_place [dict get $places $partner]
    if {$place != $partner_place} {
      incr unpaired
      record_error "$partner at y [microns $partner_place] um, $name at y [microns $place] um"
    }
    incr pairs
  }
  foreach name [lsearch -all -inline -glob [dict keys $places] ring_out_*] {
    if {![dict exists $places ring_in_[string range $name 9 end]]} {
      record_error "$name has no partner on the west edge"
    }
  }
  puts "check_views: pin plan: $off_edge pins off their edge, $out_of_order bit order breaks in [dict size $buses] buses,\
    $unpaired of $pairs ring pairs at different heights"
}

# Read a Liberty file into a library of its own
proc check_views::read_library {file} {
  variable top
  set before {}
  set iterator [sta::liberty_library_iterator]
  while {[$iterator has_next]} {
    lappend before [$iterator next]
  }
  $iterator finish
  if {[catch {read_liberty $file} message]} {
    record_error "cannot read $file: $message"
    return ""
  }
  set library ""
  set iterator [sta::liberty_library_iterator]
  while {[$iterator has_next]} {
    set candidate [$iterator next]
    if {$candidate ni $before} {
      set library $candidate
    }
  }
  $iterator finish
  if {$library eq ""} {
    record_error "$file holds no library"
    return ""
  }
  set cell [$library find_liberty_cell $top]
  if {$cell eq "NULL" || $cell eq ""} {
    record_error "$file holds no cell named $top"
    return ""
  }
  return $cell
}

# List a Liberty cell's arc sets as role, from pin and to pin
proc check_views::liberty_arcs {cell} {
  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    set edges [lmap arc [$arc_set timing_arcs] {string cat [$arc from_edge_name] / [$arc to_edge_name]}]
    lappend arcs [list [$arc_set role] [expr {$from eq "NULL" ? "-" : [$from name]}] [[$arc_set to] name] $edges]
  }
  return $arcs
}

# Check a Liberty timing model
# The file is read back by the timing engine. Its pins are compared with the
# block's ports, its supplies must be pg_pin groups with a voltage_map, and its
# arcs must equal those of the model as written.
proc check_views::check_liberty {file model} {
  variable top
  variable ports
  variable signal_ports
  variable supply_ports
  begin liberty
  puts "check_views: reading $file"
  set cell [read_library $file]
  if {$cell eq ""} return
  set tail [file tail $file]

  # Collect the pins, bus members one by one
  set directions {input INPUT output OUTPUT bidirect INOUT power POWER ground GROUND}
  set pins {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set members [list $port]
    if {[$port is_bus] || [$port is_bundle]} {
      set members {}
      set member_iterator [$port member_iterator]
      while {[$member_iterator has_next]} {
        lappend members [$member_iterator next]
      }
      $member_iterator finish
    }
    foreach member $members {
      set direction [sta::liberty_port_direction $member]
      dict set pins [$member name] [expr {[dict exists $directions $direction] ? [dict get $directions $direction] : $direction}]
    }
  }
  $iterator finish

  # Compare signal pins with ports
  set signal_pins [dict filter $pins script {name direction} {expr {![dict exists $supply_ports $name]}}]
  compare_ports "Liberty $tail" $signal_pins 0

  # Check the supplies
  # The timing engine gives pg_pin groups the direction power or ground. The
  # voltage_map is read from the text, because the engine only tells whether
  # any library in the session maps a supply name.
  begin liberty_supplies
  set text [read [set channel [open $file]]]
  close $channel
  set voltages {}
  foreach {match name value} [regexp -all -inline {voltage_map\s*\(\s*"?([A-Za-z0-9_]+)"?\s*,\s*([-0-9.eE+]+)\s*\)} $text] {
    dict set voltages $name $value
  }
  set pg_voltages {}
  foreach {match name body} [regexp -all -inline {pg_pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{([^\}]*)\}} $text] {
    set voltage none
    if {![regexp {voltage_name\s*:\s*"?([A-Za-z0-9_]+)"?} $body -> voltage_name]} {
      record_error "Liberty $tail pg_pin $name has no voltage_name"
    } elseif {![dict exists $voltages $voltage_name]} {
      record_error "Liberty $tail pg_pin $name names voltage $voltage_name, which has no voltage_map"
    } else {
      set voltage [dict get $voltages $voltage_name]
    }
    dict set pg_voltages $name $voltage
  }
  regexp {nom_voltage\s*:\s*([-0-9.eE+]+)} $text -> nominal
  dict for {name type} $supply_ports {
    if {![dict exists $pins $name]} {
      record_error "port $name has no Liberty $tail pin"
    } elseif {[dict get $pins $name] ne $type} {
      record_error "Liberty $tail pin $name is [dict get $pins $name], the port is $type"
    } elseif {![dict exists $pg_voltages $name]} {
      record_error "Liberty $tail pin $name is no pg_pin group"
    } else {
      set voltage [dict get $pg_voltages $name]
      puts "check_views: Liberty $tail pin $name is $type, voltage_map $voltage V"
      if {$type eq "POWER" && [info exists nominal] && $voltage ne "none" && $voltage != $nominal} {
        record_error "Liberty $tail voltage_map $name $voltage V differs from nom_voltage $nominal V"
      }
    }
  }

  # Count arcs by role
  begin liberty
  set arcs [liberty_arcs $cell]
  set roles {}
  set ends {}
  foreach arc $arcs {
    lassign $arc role from to
    dict incr roles $role
    dict set ends $to 1
    dict set ends $from 1
  }
  dict for {role count} $roles {
    puts "check_views: Liberty $tail arcs, $role: $count"
  }
  foreach role {setup hold {Reg Clk to Q}} {
    if {![dict exists $roles $role]} {
      record_error "Liberty $tail has no $role arc"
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
    puts "check_views: Liberty $tail [string tolower $direction]s without an arc ([llength $bare]): $bare"
  }

  # Compare the arcs with the model as written
  # Both carry the same library name, so the engine's warning on the second
  # read is expected.
  if {$model eq ""} return
  begin liberty_arcs
  puts "check_views: reading $model"
  suppress_message STA 1140
  set model_cell [read_library $model]
  unsuppress_message STA 1140
  if {$model_cell eq ""} return
  set model_arcs [liberty_arcs $model_cell]
  set counts {}
  set pins {}
  set tally {}
  foreach {which list} [list view $arcs model $model_arcs] {
    foreach arc $list {
      lassign $arc role from to
      dict incr counts [list $from from $which]
      dict incr counts [list $to to $which]
      dict set pins $from 1
      dict set pins $to 1
      dict incr tally $arc [expr {$which eq "view" ? 1 : -1}]
    }
  }
  dict unset pins -
  set differing 0
  foreach pin [lsort [dict keys $pins]] {
    foreach end {from to} {
      set view_count [expr {[dict exists $counts [list $pin $end view]] ? [dict get $counts [list $pin $end view]] : 0}]
      set model_count [expr {[dict exists $counts [list $pin $end model]] ? [dict get $counts [list $pin $end model]] : 0}]
      if {$view_count != $model_count} {
        record_error "Liberty $tail has $view_count arcs $end $pin, the model as written $model_count"
        incr differing
      }
    }
  }
  set unmatched 0
  dict for {arc surplus} $tally {
    lassign $arc role from to
    if {$surplus > 0} {
      record_error "Liberty $tail arc $role from $from to $to is not in the model as written"
    } elseif {$surplus < 0} {
      record_error "Liberty $tail lacks the arc $role from $from to $to of the model as written"
    }
    incr unmatched [expr {abs($surplus)}]
  }
  puts "check_views: Liberty $tail has [llength $arcs] arcs to and from [dict size $pins] pins, the model as written\
    [llength $model_arcs]; $differing pin counts and $unmatched arcs differ"
}

# Check the netlist's ports
# The module header is read up to its first net or instance. Supply ports are
# compared only if the netlist declares them.
proc check_views::check_netlist {file} {
  variable top
  variable supply_ports
  begin netlist
  puts "check_views: reading $file"
  set channel [open $file]
  set header ""
  set declarations {}
  while {[gets $channel line] >= 0} {
    if {$header eq ""} {
      regexp {^\s*module\s+(\S+)\s*\(} $line -> header
      continue
    }
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.*);\s*$} $line -> kind first last names]} {
      foreach name [split $names ,] {
        lappend declarations [string trim $name] $kind $first $last
      }
    } elseif {[regexp {^\s*(wire|reg|assign|endmodule|[A-Za-z_]\S*\s+\S+\s*\()} $line]} {
      break
    }
  }
  close $channel
  if {$header ne $top} {
    record_error "netlist module is '$header', not $top"
    return
  }
  set pins {}
  foreach {name kind first last} $declarations {
    set direction [string toupper $kind]
    if {$first eq ""} {
      dict set pins $name $direction
      continue
    }
    for {set bit [expr {min($first, $last)}]} {$bit <= max($first, $last)} {incr bit} {
      dict set pins "$name\[$bit\]" $direction
    }
  }
  set with_supplies [expr {[llength [dict filter $pins key {*}[dict keys $supply_ports]]] > 0}]
  compare_ports netlist $pins $with_supplies
}

# Check an SDC file's ports
# The file is run in a safe interpreter in which get_ports records its names
# and every other command records the ports it is given. Commands that
# describe an input's side of the boundary must name only inputs, those of the
# output side only outputs, and each signal port must be named on its side.
proc check_views::check_sdc {file} {
  variable top
  variable ports
  variable signal_ports
  begin sdc
  set tail [file tail $file]
  puts "check_views: reading $file"
  set channel [open $file]
  set text [read $channel]
  close $channel
  set interpreter [interp create -safe]
  $interpreter eval {
    set port_lists {}
    set uses {}
    set design ""
    proc get_ports {args} {
      set names {}
      foreach arg $args {
        if {![string match -* $arg]} {
          lappend names {*}$arg
        }
      }
      set token "ports[dict size $::port_lists]"
      dict set ::port_lists $token $names
      return $token
    }
    proc current_design {name} {
      set ::design $name
    }
    proc unknown {command args} {
      foreach arg $args {
        if {[dict exists $::port_lists $arg]} {
          lappend ::uses [list $command [dict get $::port_lists $arg]]
        }
      }
      return object
    }
  }
  if {[catch {$interpreter eval $text} message]} {
    record_error "cannot read $tail: $message"
    interp delete $interpreter
    return
  }
  set design [$interpreter eval {set design}]
  set uses [$interpreter eval {set uses}]
  interp delete $interpreter
  if {$design ne $top} {
    record_error "$tail sets current_design '$design', not $top"
  }

  # Sort the named ports by side
  set sides {
    create_clock INPUT set_input_delay INPUT set_driving_cell INPUT set_input_transition INPUT
    set_output_delay OUTPUT set_load OUTPUT
  }
  set named {}
  set covered {}
  foreach use $uses {
    lassign $use command names
    foreach name $names {
      if {![dict exists $ports $name]} {
        if {![dict exists $named $name]} {
          record_error "$tail names $name in $command, which is no port of $top"
        }
        dict set named $name 1
        continue
      }
      dict set named $name 1
      if {![dict exists $sides $command]} continue
      set side [dict get $sides $command]
      set direction [dict get $ports $name]
      if {$direction ne $side && $direction ne "INOUT"} {
        record_error "$tail sets $command on $name, which is an [string tolower $direction] port"
      }
      dict set covered $name 1
    }
  }
  set missing 0
  foreach name $signal_ports {
    if {![dict exists $covered $name]} {
      record_error "$tail leaves [string tolower [dict get $ports $name]] port $name without a boundary constraint"
      incr missing
    }
  }
  puts "check_views: $tail names [dict size $named] ports in [llength $uses] commands, $missing signal ports without a boundary constraint"
}

# Run the checks
namespace eval check_views {
  if {$lef_file ne ""} {
    check_lef $lef_file
  }
  foreach lib_file $lib_files model_file $model_files {
    if {$lib_file ne ""} {
      check_liberty $lib_file $model_file
    }
  }
  if {$netlist_file ne ""} {
    check_netlist $netlist_file
  }
  foreach sdc_file $sdc_files {
    check_sdc $sdc_file
  }
}

check_views::finish
