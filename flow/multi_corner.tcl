# Multi-corner procedures for the stages after placement

source [file join [file dirname [info script]] common.tcl]

# Read LEF and the SS and FF corners
# The macros' typical views are in both lists. STA-1111 flags arcs of the
# XOR, XNOR and half-adder cells that differ between the kit's FF and SS releases.
proc load_corners {} {
  suppress_message STA 1212
  suppress_message STA 1111
  foreach lef $::platform_lef {
    read_lef $lef
  }
  define_corners ss ff
  foreach lib $::platform_lib(SS) {
    read_liberty -corner ss $lib
  }
  foreach lib $::platform_lib(FF) {
    read_liberty -corner ff $lib
  }
}

# Set the clock wire RC to M5
# The platform's clock estimate of 51 ohm/um is far above M5's 19 ohm/um,
# where the tree is routed, and inflates insertion delay.
proc set_clock_wire_rc {} {
  set_wire_rc -clock -layer M5
}

# Time hold from the reset ports for repair
# The functional constraints take hold off the reset inputs, but the shift
# mode times it, and a synchroniser next to its port has little path to spare.
proc time_reset_hold {} {
  unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n apb_rst_n}]
}

# Read the port budgets again on the current parasitics
# Each budget counts from the register whose clock arrival is nearest the
# mean (at_mean_arrival), which sign-off picks after reading its SPEF. Read
# with the rest of the constraints before any parasitics exist, the budgets
# count from another register, whose arrival can be 10 ps off the mean once
# wires are estimated. A hold margin, when given, lowers every -min input
# delay for hold repair, because port paths drift more than register paths
# between the estimates and sign-off (doc/margins.rst). The reset ports are
# left out: their synchronisers sit at the ports, they drift no more than
# register paths, and the max delay on their input leaves no room for more.
proc read_port_budgets {{hold_margin_ps 0}} {
  set file [lsearch -inline $::env(FUNC_SDC) */func/ports.sdc]
  if {$file eq ""} {
    fail "port budgets: no func/ports.sdc in FUNC_SDC"
  }
  rename ::set_input_delay ::flow_set_input_delay
  proc ::set_input_delay {args} [string map [list MARGIN $hold_margin_ps] {
    set valued {-clock -reference_pin}
    set minimum 0
    set positional -1
    for {set i 0} {$i < [llength $args]} {incr i} {
      set arg [lindex $args $i]
      if {$arg in $valued} {
        incr i
      } elseif {$arg eq "-min"} {
        set minimum 1
      } elseif {[string index $arg 0] ne "-" && $positional < 0} {
        set positional $i
      }
    }
    set resets 0
    foreach port [lindex $args end] {
      if {[string match *rst_n [get_full_name $port]]} { set resets 1 }
    }
    if {$minimum && $positional >= 0 && !$resets} {
      lset args $positional [expr {[lindex $args $positional] - MARGIN}]
    }
    ::flow_set_input_delay {*}$args
  }]
  array unset ::clock_arrival::chosen
  set failed [catch {read_sdc $file} message]
  rename ::set_input_delay {}
  rename ::flow_set_input_delay ::set_input_delay
  if {$failed} {
    fail "port budgets: $message"
  }
  set references {}
  foreach name [lsort [array names ::clock_arrival::chosen]] {
    lappend references [lindex [split $name ,] 1]
  }
  puts "port budgets: read again, hold margin $hold_margin_ps ps, from $references"
}

# Release and hold test_mode around repair_design
# Under case analysis its net counts as constant and gets no buffers, yet it
# reaches the reset bypass gates at the ports.
proc release_test_mode {} {
  unset_case_analysis [get_ports test_mode]
}
proc hold_test_mode {} {
  set_case_analysis 0 [get_ports test_mode]
}

# Find the macros' clock pins
proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [$inst findITerm clk]
    }
  }
  return $pins
}

# Mean clock arrival at a pin for one corner, in ps
# Arrivals exist only once timing is updated, so a slack query comes first.
proc clock_arrival_ps {pin clock corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $times $clock $corner]} {
    return ""
  }
  return [expr {[dict get $times $clock $corner] * 1e12}]
}

# Clock pins of the registers that drive or take a macro's data
proc macro_neighbours {macro} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
    if {[get_full_name $pin] eq "$macro/clk"} continue
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {[get_property $start is_register_clock]} { lappend pins [get_full_name $start] }
    }
  }
  foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == output"] {
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      if {[get_property $end is_port]} continue
      set inst [get_property $end full_name]
      set cell [get_cells -of_objects $end]
      foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock"] {
        lappend pins [get_full_name $clock_pin]
      }
    }
  }
  return [lsort -unique $pins]
}

# Report each macro's clock lead over its neighbour registers
proc report_macro_lead {stage} {
  set out [open $::report_dir/${stage}_macro_lead.txt w]
  puts $out [format "%-44s %8s %8s %8s %8s %6s" macro ff_reg ff_lead ss_reg ss_lead regs]
  set leads {}
  foreach iterm [macro_clock_pins] {
    set macro [[$iterm getInst] getName]
    set neighbours [macro_neighbours $macro]
    set row [list $macro]
    foreach corner {ff ss} {
      set sum 0.0
      set count 0
      foreach pin $neighbours {
        set time [clock_arrival_ps $pin clk $corner]
        if {$time eq ""} continue
        set sum [expr {$sum + $time}]
        incr count
      }
      set own [clock_arrival_ps $macro/clk clk $corner]
      if {!$count || $own eq ""} {
        fail "macro lead: no clock arrival at $macro or its registers ($corner)"
      }
      set mean [expr {$sum / $count}]
      lappend row [format %.1f $mean] [format %.1f [expr {$mean - $own}]]
      if {$corner eq "ff"} { lappend leads [expr {$mean - $own}] }
    }
    lappend row [llength $neighbours]
    puts $out [format "%-44s %8s %8s %8s %8s %6s" {*}$row]
  }
  close $out
  set low [tcl::mathfunc::min {*}$leads]
  set high [tcl::mathfunc::max {*}$leads]
  puts [format "macro lead: %.1f to %.1f ps at ff after %s" $low $high $stage]
  return [list $low $high]
}

# Measure cell area and utilization
# Fill and decap cells are left out of the cell area and counted apart.
proc design_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  set cell_area 0.0
  set fill_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isFiller] || [string match DECAP* [$master getName]]} {
      set fill_area [expr {$fill_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      if {[$master getType] ne "CORE_WELLTAP"} { incr cells }
    }
  }
  return [list cells $cells cell_area_um2 [format %.1f $cell_area] fill_area_um2 [format %.1f $fill_area] \
    utilization_pct [format %.2f [expr {100 * ($cell_area + $macro_area) / $core_area}]]]
}

# Insertion delay and arrival spread at the registers of each clock
# Macros are left out, because their clock pins are hung on the tree apart.
proc clock_tree_figures {} {
  set figures {}
  set all [::clock_arrival::latencies $::platform_macros]
  foreach clock {clk ring_clk apb_clk} {
    if {![dict exists $all $clock]} {
      lappend figures insertion_${clock}_ps ideal
      continue
    }
    foreach corner {ss ff} {
      set times {}
      dict for {pin corners} [dict get $all $clock] {
        if {[dict exists $corners $corner]} { lappend times [expr {[dict get $corners $corner] * 1e12}] }
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      lappend figures insertion_${clock}_${corner}_ps [format %.1f $mean] \
        spread_${clock}_${corner}_ps [format %.1f [expr {$high - $low}]]
    }
  }
  return $figures
}

# Report setup at ss, hold at ff, the clock tree and area for a stage
proc report_stage {stage {extra {}}} {
  report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -digits 1 > $::report_dir/${stage}_setup.txt
  report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded -digits 1 > $::report_dir/${stage}_hold.txt
  report_checks -path_delay max -corner ss -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 > $::report_dir/${stage}_setup_endpoints.txt
  report_checks -path_delay min -corner ff -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 > $::report_dir/${stage}_hold_endpoints.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_dir/${stage}_electrical.txt
  report_clock_skew -setup -digits 1 > $::report_dir/${stage}_clock_skew.txt
  report_clock_skew -hold -digits 1 >> $::report_dir/${stage}_clock_skew.txt
  report_clock_latency -digits 1 > $::report_dir/${stage}_clock_latency.txt
  set figures {}
  foreach corner {ss ff} {
    lappend figures setup_wns_${corner}_ps [format %.1f [sta::worst_slack -max -corner $corner]]
    lappend figures setup_tns_${corner}_ps [format %.1f [sta::total_negative_slack -max -corner $corner]]
    lappend figures hold_wns_${corner}_ps [format %.1f [sta::worst_slack -min -corner $corner]]
    lappend figures hold_tns_${corner}_ps [format %.1f [sta::total_negative_slack -min -corner $corner]]
  }
  lappend figures {*}[clock_tree_figures]
  lappend figures {*}[design_area] {*}$extra
  set summary [open $::report_dir/${stage}_summary.txt w]
  foreach {key value} $figures {
    puts $summary "$key $value"
    puts "$stage: $key $value"
  }
  close $summary
  return $figures
}
