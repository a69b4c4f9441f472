# Hand-off views

source [file join [file dirname [info script]] common.tcl]
set view_dir $::run_dir/views
file mkdir $view_dir

# Choose the view
# A session writes one corner's timing model (VIEW_CORNER), one mode's SDC
# (VIEW_MODE) or, with neither set, the LEF abstract.
set view_corner ""
set view_mode ""
if {[info exists ::env(VIEW_CORNER)]} {
  set view_corner $::env(VIEW_CORNER)
}
if {[info exists ::env(VIEW_MODE)]} {
  set view_mode $::env(VIEW_MODE)
}
if {$view_corner ni {"" ss ff} || $view_mode ni {"" func shift} || ($view_corner ne "" && $view_mode ne "")} {
  fail "set VIEW_CORNER to ss or ff, or VIEW_MODE to func or shift, not both (VIEW_CORNER '$view_corner', VIEW_MODE '$view_mode')"
}

suppress_message STA 1212
suppress_message STA 1111
foreach lef $::platform_lef {
  read_lef $lef
}

if {$view_corner ne ""} {
  # Read this corner only
  # With two corners in one session, the fast model takes the slow
  # clock-to-output.
  foreach lib $::platform_lib([string toupper $view_corner]) {
    read_liberty $lib
  }
  read_db $::run_dir/9_final.odb
  read_spef $::run_dir/9_final_$view_corner.spef
  set ::clock_tree_built 1
  set top [[ord::get_db_block] getName]

  # Read the functional SDC without input drivers
  # write_timing_model adds the driving cell's delay to every arc from an
  # input, and the integrating level drives the ports itself.
  set ::skipped_drivers 0
  rename ::set_driving_cell ::held_set_driving_cell
  proc ::set_driving_cell {args} {
    incr ::skipped_drivers
  }
  read_constraints $::env(FUNC_SDC)
  rename ::set_driving_cell {}
  rename ::held_set_driving_cell ::set_driving_cell
  puts "views: $::skipped_drivers set_driving_cell commands left out"
  set_propagated_clock [all_clocks]

  # Write the timing model
  # The model keeps the supplies as plain inputs. flow/liberty_pg_pins.py
  # turns them into pg_pin groups for the views folder.
  set model_dir $::run_dir/models
  file mkdir $model_dir
  set model_file $model_dir/${top}_$view_corner.lib
  write_timing_model -library_name ${top}_$view_corner -cell_name $top $model_file
  puts "views: wrote $model_file"

} elseif {$view_mode ne ""} {
  # Read both corners
  # The port budgets count from the clock arrival at every corner, as in
  # the flow's own sessions.
  define_corners ss ff
  foreach corner {ss ff} {
    foreach lib $::platform_lib([string toupper $corner]) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::run_dir/9_final.odb
  foreach corner {ss ff} {
    read_spef -corner $corner $::run_dir/9_final_$corner.spef
  }
  set ::clock_tree_built 1
  set top [[ord::get_db_block] getName]

  # Write the mode's SDC
  set list_name [string toupper $view_mode]_SDC
  if {![info exists ::env($list_name)] || $::env($list_name) eq ""} {
    fail "no constraint files in $list_name"
  }
  read_constraints $::env($list_name)
  set_propagated_clock [all_clocks]
  set sdc_file $view_dir/${top}_$view_mode.sdc
  write_sdc -no_timestamp -digits 3 $sdc_file
  puts "views: wrote $sdc_file"

  # Read the SDC back in a mode of its own
  # read_constraints stops on any name that matches nothing.
  set_mode readback
  read_constraints $sdc_file

} else {
  read_db $::run_dir/9_final.odb
  set top [[ord::get_db_block] getName]

  # Write the abstract
  # Every layer that the block uses is obstructed whole, because its
  # parasitics hold no coupling to wires of the integrating level, which must
  # not cross it. The supplies are then reached only on their pins, and the
  # LEF is a fifteenth of the size it has with each wire obstructed apart.
  set lef_file $view_dir/$top.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  puts "views: wrote $lef_file"
}
