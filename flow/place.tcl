# Placement

source [file join [file dirname [info script]] common.tcl]
load_libraries
read_db $::run_dir/3_pdn.odb
read_constraints $::env(FUNC_SDC)
set_routing_and_rc
apply_dont_use
check_constrained place_start
release_scan_enable

# Fix each reset synchroniser at its port
# The reset's input delay counts from the mean register clock arrival, and
# its max delay ignores latency only at capture, so on ring_rst_n the wire
# from the port to the first stage has about 110 ps at SS. The flops of the
# synchroniser instance found from the port, the cells on the paths from the
# port (the test-mode bypass too) and the bypass gates' fan-in back to the
# synchroniser are placed on free sites in the rows nearest the port and
# fixed for global placement, which then places the rest around them. They
# are released afterwards, so that legalization can make room when repair
# resizes one. Left apart, the bypass gates sent the synchronised reset
# across the die and back.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set occupied {}
set ::port_fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
# Sort instances by name
# Handles print as memory addresses, which change from run to run.
proc unique_insts {block insts} {
  set names [lsort -unique [lmap inst $insts {$inst getName}]]
  return [lmap name $names {$block findInst $name}]
}

proc site_is_free {occupied y x0 x1} {
  if {![dict exists $occupied $y]} { return 1 }
  foreach span [dict get $occupied $y] {
    if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} { return 0 }
  }
  return 1
}
foreach port {rst_n ring_rst_n apb_rst_n} {
  set moved {}
  foreach end [get_fanout -from [get_ports $port] -endpoints_only -flat] {
    if {[get_property $end is_register_clock]} continue
    set path [find_timing_paths -from [get_ports $port] -to $end -path_delay max]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      lappend moved [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    }
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $end]] getMaster] isSequential]} {
      set register [get_full_name [get_cells -of_objects $end]]
      set scope [string range $register 0 [string last . $register]]
      foreach inst [$block getInsts] {
        if {[string first $scope [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
          lappend moved $inst
        }
      }
    }
  }
  set gates {}
  foreach inst [unique_insts $block $moved] {
    if {![[$inst getMaster] isSequential]} { lappend gates $inst }
  }
  foreach inst $gates {
    set inputs [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "direction == input"]
    foreach cell [get_fanin -to $inputs -flat -only_cells] {
      set fanin [sta::sta_to_db_inst $cell]
      if {$fanin ne "NULL"} { lappend moved $fanin }
    }
  }
  set moved [unique_insts $block $moved]
  if {[llength $moved] > 40} {
    fail "place: $port reaches [llength $moved] cells through its synchroniser and bypass"
  }

  # Rank the rows by distance from the port, inside the core
  lassign [[$block findBTerm $port] getFirstPinLocation] ok port_x port_y
  set x [expr {min(max($port_x, [$core xMin] + 1000), [$core xMax] - 1000)}]
  set y [expr {min(max($port_y, [$core yMin]), [$core yMax])}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $x + 8000 || [$box xMax] < $x - 8000} continue
    lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
  }
  set rows [lsort -integer -index 0 $rows]

  # Put each cell on the nearest free sites and fix it
  foreach inst $moved {
    set width [[$inst getMaster] getWidth]
    set done 0
    foreach entry $rows {
      set row [lindex $entry 1]
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set start [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
      for {set step 0} {$step < 200 && !$done} {incr step} {
        foreach sign {1 -1} {
          set left [expr {$start + $sign * $step * $site}]
          if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
          if {![site_is_free $occupied [$box yMin] $left [expr {$left + $width}]]} continue
          $inst setOrient [$row getOrient]
          $inst setLocation $left [$box yMin]
          $inst setPlacementStatus FIRM
          dict lappend occupied [$box yMin] [list $left [expr {$left + $width}]]
          set done 1
          break
        }
      }
      if {$done} break
    }
    if {!$done} {
      fail "place: no free site near $port for [$inst getName]"
    }
    lappend ::port_fixed $inst
  }
  puts "place: [llength $moved] cells of the $port synchroniser fixed at its port"
}

# Place for timing
global_placement -timing_driven -density 0.60
foreach inst $::port_fixed {
  $inst setPlacementStatus PLACED
}

# Give every tie load a tie cell of its own
# Synthesis leaves one TIELO for every constant input and output. Its net ran
# to the buffers of six constant outputs and reached 322 ps of slew against
# the 320 ps limit once routed (run r12).
foreach tie [list $::platform_tie_low $::platform_tie_high] {
  repair_tie_fanout -separation 0.5 [get_lib_pins */[lindex $tie 0]/[lindex $tie 1]]
}

# Buffer the ports
# Each input that switches gets its own buffer beside the pin, so that the
# block's input load does not depend on the logic behind it. An output gets
# one only where logic other than a buffer drives it, because most outputs
# already leave through the buffers that synthesis put on them and a second
# one would only cost the ring's short output budget.
buffer_ports -inputs
set block [ord::get_db_block]
set output_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    }
  }
  if {$driver eq "" || [string match TIE* [$driver getName]]} continue
  set lib_cell [get_lib_cells */[$driver getName]]
  if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} continue
  set box [$bterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  incr output_count
  insert_buffer -buffer_cell [lindex $::platform_buffer 0] -net [get_nets [[$bterm getNet] getName]] \
    -buffer_name output_buffer_$output_count -net_name output_net_$output_count -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  puts "place: buffered output [$bterm getName] behind [$driver getName]"
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Place the spare cell groups
source [file join [file dirname [info script]] spares.tcl]

# Legalize
# Cells are mirrored in a session of their own after this stage (flow/mirror.tcl).
detailed_placement
check_placement -verbose
connect_supplies

# Check the placed design against the functional mode
hold_scan_enable
check_macros
check_taps place
check_slvt place
check_constrained place

# Report setup at SS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $::report_dir/place_setup.txt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 > $::report_dir/place_setup_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_dir/place_electrical.txt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]

# Measure utilization: cells, taps and macros over the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set cells 0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] ne "CORE_WELLTAP"} { incr cells }
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
      incr spares
    }
  }
}
set summary [open $::report_dir/place_summary.txt w]
foreach {key value} [list \
  cells $cells \
  cell_area_um2 [format %.1f $cell_area] \
  macro_area_um2 [format %.1f $macro_area] \
  core_area_um2 [format %.1f $core_area] \
  spare_cells $spares \
  spare_area_um2 [format %.1f $spare_area] \
  spare_share_pct [format %.2f [expr {100 * $spare_area / $cell_area}]] \
  utilization_pct [format %.2f [expr {100 * ($cell_area + $macro_area) / $core_area}]] \
  utilization_without_spares_pct [format %.2f [expr {100 * ($cell_area - $spare_area + $macro_area) / $core_area}]] \
  wns_ps [format %.1f $wns] \
  tns_ps [format %.1f $tns]] {
  puts $summary "$key $value"
  puts "place: $key $value"
}
close $summary

write_db $::run_dir/4_place_legal.odb
