# Endpoint slacks of one stage

set flow_dir [file join [file dirname [info script]] .. flow]
if {[info exists ::env(COST_FLOW_DIR)]} {
  set flow_dir $::env(COST_FLOW_DIR)
}
source [file join $flow_dir multi_corner.tcl]

set stage $::env(COST_STAGE)
set odb $::env(COST_ODB)
set output $::env(COST_OUTPUT)
if {$stage ni {place cts grt route signoff}} {
  fail "stage_costs: unknown stage $stage"
}
if {![file readable $odb]} {
  fail "stage_costs: cannot read $odb"
}

# Load the stage's database
load_corners
read_db $odb

# Set the layer RC from the flow folder
# set_routing_and_rc looks for the layer RC beside the running script.
info script [file join $flow_dir stage_costs.tcl]
set_routing_and_rc

# Set up parasitics and constraints as the stage did
# The port budgets refer to the register nearest the mean clock arrival, which
# is chosen when the SDC is read, so each stage's order of parasitics and SDC
# is kept.
switch $stage {
  place {
    read_constraints $::env(FUNC_SDC)
    estimate_parasitics -placement
  }
  cts {
    set_clock_wire_rc
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_constraints $::env(FUNC_SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  }
  grt {
    if {![grt::have_routes]} {
      fail "stage_costs: $odb has no global routes"
    }
    set ::clock_tree_built 1
    read_constraints $::env(FUNC_SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
  }
  route - signoff {
    foreach corner {ss ff} {
      set spef $::env(COST_SPEF_[string toupper $corner])
      if {![file readable $spef]} {
        fail "stage_costs: cannot read $spef"
      }
    }
    # Read SPEF ahead of the SDC at sign-off, after it on the routed database
    if {$stage eq "signoff"} {
      foreach corner {ss ff} {
        read_spef -corner $corner $::env(COST_SPEF_[string toupper $corner])
      }
    }
    set ::clock_tree_built 1
    read_constraints $::env(FUNC_SDC)
    set_propagated_clock [all_clocks]
    if {$stage eq "route"} {
      foreach corner {ss ff} {
        read_spef -corner $corner $::env(COST_SPEF_[string toupper $corner])
      }
    }
  }
}

# Write one line for each path end, in ps
# The arrival at the start point is the launch clock's, or for an input port
# the reference register's clock plus the input delay.
set out [open $output.part w]
puts $out "# stage $stage odb $odb"
proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}
proc write_ends {out kind ends} {
  set count 0
  foreach end $ends {
    set first [lindex [get_property $end points] 0]
    set clock [$end target_clk]
    puts $out [join [list $kind [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]] \
      [expr {$clock eq "NULL" ? "-" : [get_name $clock]}] [ps [$end slack]] [ps [$end data_arrival_time]] \
      [ps [$end data_required_time]] [ps [$end target_clk_delay]] \
      [ps [sta::time_ui_sta [get_property $first arrival]]]] \t]
    incr count
  }
  return $count
}

# Time every setup endpoint at ss and every hold endpoint at ff
sta::worst_slack_cmd max
set count [write_ends $out setup [find_timing_paths -path_delay max -corner ss -group_path_count 10000000 -endpoint_path_count 1]]
puts "stage_costs: $stage $count setup endpoints at ss"
set count [write_ends $out hold [find_timing_paths -path_delay min -corner ff -group_path_count 10000000 -endpoint_path_count 1]]
puts "stage_costs: $stage $count hold endpoints at ff"

# Time hold from every input port to each endpoint it reaches
set count 0
foreach port [all_inputs -no_clocks] {
  set ends [find_timing_paths -from $port -path_delay min -corner ff -group_path_count 1000000 -endpoint_path_count 1]
  incr count [write_ends $out port_hold $ends]
}
puts "stage_costs: $stage $count port-to-register hold paths at ff"

# Time hold from the reset ports as the shift mode does
# The functional SDC removes these checks, but every stage repairs them.
time_reset_hold
set count 0
foreach port {rst_n ring_rst_n apb_rst_n} {
  set ends [find_timing_paths -from [get_ports $port] -path_delay min -corner ff -group_path_count 1000000 -endpoint_path_count 1]
  incr count [write_ends $out reset_hold $ends]
}
puts "stage_costs: $stage $count reset hold paths at ff"

puts $out "# end"
close $out
file rename -force $output.part $output
