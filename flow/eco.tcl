# ECO round on the routed database

source [file join [file dirname [info script]] multi_corner.tcl]
source [file join [file dirname [info script]] eco_sites.tcl]

# Input, output and report names
# The block's round reads the routed database. A functional ECO names its
# own, with the nets that its patch changed (ECO_NETS), repair on placement
# parasitics ahead of the patch's route (ECO_REPAIR=placement) or none
# (ECO_REPAIR=0), and the cells that repair may change (ECO_SCOPE_CELLS).
set input $::run_dir/8_route.odb
set output $::run_dir/8_eco.odb
set tag eco
if {[info exists ::env(ECO_INPUT)]} { set input $::env(ECO_INPUT) }
if {[info exists ::env(ECO_OUTPUT)]} { set output $::env(ECO_OUTPUT) }
if {[info exists ::env(ECO_TAG)]} { set tag $::env(ECO_TAG) }
set prefix [file rootname $output]
set repair_mode extracted
if {[info exists ::env(ECO_REPAIR)]} {
  switch -- $::env(ECO_REPAIR) {
    0 { set repair_mode none }
    placement { set repair_mode placement }
    1 { set repair_mode extracted }
    default { fail "eco: ECO_REPAIR is 0, 1 or placement, not $::env(ECO_REPAIR)" }
  }
}
set repair [expr {$repair_mode ne "none"}]
set keep_fill [expr {[info exists ::env(ECO_KEEP_FILL)] && $::env(ECO_KEEP_FILL)}]
set extract [expr {$repair_mode eq "extracted"}]
proc read_names {variable} {
  if {![info exists ::env($variable)]} { return {} }
  set in [open $::env($variable) r]
  set names [lsearch -all -inline -not [split [read $in] \n] {}]
  close $in
  return $names
}
set patch_nets [read_names ECO_NETS]
set patch_net_set [dict create]
foreach name $patch_nets { dict set patch_net_set $name 1 }
set scope_cells [read_names ECO_SCOPE_CELLS]
set setup_margin $::env(ECO_SETUP_MARGIN_PS)
set hold_margin $::env(ECO_HOLD_MARGIN_PS)
set eco_script [info script]
set start [clock seconds]
proc progress {message} {
  puts [format "eco: %s (%d s)" $message [expr {[clock seconds] - $::start}]]
}

# Return what a report prints, failing if it fails
proc capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    fail "eco: $message"
  }
  return $text
}

# Extract the routed database in a session of its own
# Extraction drops the router's patches from the database in memory, so the
# ECO session must never write a database that it has extracted.
# The wires of a patch's nets no longer reach all their pins, so they are
# removed first and those nets take placement parasitics.
if {[info exists ::env(ECO_EXTRACT_TO)]} {
  load_corners
  read_db $input
  foreach name $patch_nets {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  define_process_corner -ext_model_index 0 rcx
  extract_parasitics -ext_model_file $::platform_kit/rcx_patterns.rules
  write_spef $::env(ECO_EXTRACT_TO)
  exit 0
}

# Extract the routed database at both corners
# The stage reads its own extraction and never a SPEF of another step, so
# that it gives the same result whatever was built before it. A round
# without repair reads none.
if {$extract} {
  set extracted ${prefix}_input.spef
  file delete $extracted
  file mkdir $::run_dir/logs
  set ::env(ECO_EXTRACT_TO) $extracted
  if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(THREADS) \
      -log $::run_dir/logs/[file tail $prefix]_extract.log $eco_script >@ stdout 2>@ stderr} message]} {
    fail "eco: extraction: $message"
  }
  unset ::env(ECO_EXTRACT_TO)
  progress "extracted $input into $extracted"
  set spef_files [dict create ss $extracted ff $extracted]
} else {
  set spef_files {}
}

# Read the routed database and the functional constraints
load_corners
read_db $input
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_routing_and_rc
apply_dont_use
set block [ord::get_db_block]
progress "read $input"

# Read a SPEF, failing unless it covers exactly the routed nets
# Unknown names show a SPEF of another database, such as the final views of
# an earlier ECO. The net count is compared per file, because the annotation
# report below covers only the first corner.
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [$net getName] ni $patch_nets} { incr routed }
}
proc read_parasitics {corner spef} {
  utl::teeStringBegin
  set failed [catch {read_spef -corner $corner $spef} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    fail "eco: read_spef $spef: $message"
  }
  set unknown [regexp -all -line {^\[WARNING STA-[0-9]+\] .* not found\.$} $log]
  if {$unknown} {
    fail "eco: $spef names $unknown nets or pins that $::input lacks, so it belongs to another database"
  }
  if {[catch {exec grep -c {^\*D_NET} $spef} nets]} {
    set nets 0
  }
  if {$nets != $::routed} {
    fail "eco: $spef has $nets nets, $::input has $::routed routed nets"
  }
  progress "read $spef for $corner"
}
if {$repair_mode eq "placement"} {
  estimate_parasitics -placement
}
dict for {corner spef} $spef_files {
  read_parasitics $corner $spef
}

# Fail on routed nets without parasitics
# Only drivers without wires (unloaded inputs, dummy clock loads) may lack them.
if {$extract} {
  set text [capture { report_parasitic_annotation -report_unannotated }]
  set unannotated 0
  set bare 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    incr unannotated
    if {[string first / $name] >= 0} {
      set term [$block findITerm $name]
    } else {
      set term [$block findBTerm $name]
    }
    if {$term eq "NULL"} {
      fail "eco: unannotated driver $name is not in the database"
    }
    set net [$term getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL" && [$net getName] ni $patch_nets} {
      incr bare
      if {$bare <= 10} { puts "routed but not annotated: $name ([$net getName])" }
    }
  }
  if {$bare} {
    fail "eco: $bare routed nets have no parasitics at ss"
  }
  progress "parasitics on every routed net, $unannotated unrouted drivers"
}

# Time shift paths and reset hold as the repair stages do
release_scan_enable
time_reset_hold

# Count endpoints below a margin at one corner
proc count_below {corner path_delay margin} {
  set text [capture {
    report_checks -path_delay $path_delay -corner $corner -slack_max $margin \
      -group_path_count 1000000 -endpoint_path_count 1 -format end
  }]
  set count 0
  foreach line [split $text \n] {
    if {[regexp {\((VIOLATED|MET)\)\s*$} $line]} { incr count }
  }
  return $count
}

# Report setup and hold per corner
proc report_slack {label} {
  global setup_margin hold_margin tag
  set figures {}
  set out [open $::report_dir/${tag}_slack.txt a]
  set header [format "%-10s %-6s %10s %10s %6s %10s %10s %6s" stage corner setup_wns setup_tns below hold_wns hold_tns below]
  puts "eco: $header"
  if {$label eq "before"} { puts $out $header }
  foreach corner {ss ff} {
    set row [list \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [count_below $corner max $setup_margin] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner] \
      [count_below $corner min $hold_margin]]
    set line [format "%-10s %-6s %10.1f %10.1f %6d %10.1f %10.1f %6d" $label $corner {*}$row]
    puts "eco: $line"
    puts $out $line
    dict set figures $corner $row
  }
  close $out
  return $figures
}
progress "slack in ps, below = endpoints under the setup margin of $setup_margin or the hold margin of $hold_margin"
file delete $::report_dir/${tag}_slack.txt
set before {}
if {$repair} {
  set before [report_slack before]
  report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -digits 1 > $::report_dir/${tag}_before_setup.txt
  report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded -digits 1 > $::report_dir/${tag}_before_hold.txt
}

# Copy the database when nothing needs repair
set below 0
dict for {corner row} $before {
  incr below [expr {[lindex $row 2] + [lindex $row 5]}]
}
if {!$below && ![llength $patch_nets]} {
  file copy -force $input $output
  file mtime $output [clock seconds]
  close [open $::report_dir/${tag}_route_drc.rpt w]
  progress "no endpoint below the margins, so $output is a copy of $input"
  exit 0
}

# Record cells and net connections before the edits
proc net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [lsort $terms]
}
proc snapshot {} {
  set cells {}
  set nets {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [net_terms $net]
  }
  return [list $cells $nets]
}

# Open the round
# A metal-only change keeps every cell and the fill where they are.
if {!$keep_fill} {
  remove_fillers
}
foreach name $patch_nets {
  if {[$block findNet $name] eq "NULL"} {
    fail "eco: patch net $name is not in $input"
  }
}
lassign [snapshot] cells_before nets_before
progress "round opened"

# Hold the cells that repair may not change
# On the extraction, every cell outside the scope keeps its master and
# place, so that a functional ECO repairs only its own logic. Nets stay
# free, because repair stops on a held net (ODB-0373, RSZ-3006) instead of
# passing it by, and a net that repair changes is rerouted with the rest.
# Ahead of a patch's route nothing is held, because buffering stops on a
# held load (ODB-0370): only the patch's endpoints are timed there, and
# any cell outside the scope that repair resizes gets its master back.
set held {}
set untimed {}
if {[llength $scope_cells]} {
  set free_cells [dict create]
  foreach name $scope_cells { dict set free_cells $name 1 }
  if {$repair_mode eq "extracted"} {
    foreach inst [$block getInsts] {
      if {![dict exists $free_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
    progress "[llength $held] cells held outside the scope"
  } elseif {$repair_mode eq "placement"} {
    foreach pin [all_registers -data_pins] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || ![dict exists $patch_net_set [get_full_name $net]]} {
        lappend untimed $pin
      }
    }
    set_false_path -to $untimed
    set_false_path -to [all_outputs]
    estimate_parasitics -placement
    progress "[llength $untimed] register inputs off the patch untimed for repair"
  }
}

# Repair setup, then hold
# Setup is repaired by sizing, Vt and pin swaps only. Buffering, buffer
# removal and cloning build new nets from the global routes, which no longer
# match the routed nets (RSZ-0074 in run r11). Ahead of a patch's route,
# on placement parasitics, slew, capacitance and setup are repaired with
# buffering and cloning too, and hold waits for the extraction of the next
# round.
if {$repair} {
  if {$repair_mode eq "placement"} {
    # Slew and capacitance are repaired on the patch's nets only
    # Placement parasitics overstate some routed held nets: in run r15
    # repair_design buffered 37 nets, most of them held, and a held path
    # (gen_bank[0].q_tag[7] to gen_bank[6].acc_old[5]) lost 48 ps at SS
    # behind two of those buffers. Held nets are marked don't-touch for the
    # command and released after it.
    set touch_held {}
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $patch_net_set [$net getName]]} continue
      $net setDoNotTouch 1
      lappend touch_held $net
    }
    repair_design -slew_margin 20 -cap_margin 20
    foreach net $touch_held {
      $net setDoNotTouch 0
    }
    progress "slew and capacitance repaired on the patch's nets, [llength $touch_held] nets held"
    set design_cells [dict create]
    foreach inst [$block getInsts] { dict set design_cells [$inst getName] 1 }
    repair_timing -setup -repair_tns 100 -setup_margin $setup_margin -skip_buffer_removal
    progress "setup repaired"
    set restored 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $cells_before $name] || [dict exists $free_cells $name]} continue
      set master [lindex [dict get $cells_before $name] 0]
      if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr restored
      }
    }
    unset_path_exceptions -to $untimed
    unset_path_exceptions -to [all_outputs]
    progress "$restored cells outside the scope given their masters back"

    # Remove the setup buffers that drive only held cells
    # Setup repair times only the patch's endpoints here, so a buffer that it
    # puts ahead of held loads slows paths that it does not see (rebuffer13854
    # ahead of the ring reset synchroniser in run r15, -11.8 ps at SS).
    set shielding {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $design_cells $name] || ![string match BUF* [[$inst getMaster] getName]]} continue
      set driver_pin [$inst findITerm Y]
      if {$driver_pin eq "NULL" || [$driver_pin getNet] eq "NULL"} continue
      set held_only 1
      foreach iterm [[$driver_pin getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [[$iterm getInst] getName]
        if {![dict exists $cells_before $load] || [dict exists $free_cells $load]} {
          set held_only 0
          break
        }
      }
      if {$held_only && [llength [[$driver_pin getNet] getBTerms]] == 0} {
        lappend shielding $name
      }
    }
    if {[llength $shielding]} {
      remove_buffers {*}$shielding
    }
    progress "[llength $shielding] buffers ahead of held cells only removed: [join $shielding {, }]"
  } else {
    repair_timing -setup -repair_tns 100 -setup_margin $setup_margin -skip_buffering -skip_buffer_removal -skip_gate_cloning
    progress "setup repaired"
    repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
    progress "hold repaired"
  }
}
foreach object $held {
  $object setDoNotTouch 0
}

# Find new and resized cells
set fresh {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend fresh $inst
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
set removed 0
dict for {name record} $cells_before {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
progress "[llength $fresh] cells added, [llength $resized] resized, $removed removed"

# Legalize only the new and resized cells
# Where they do not fit between locked cells, the block's own round
# legalizes every cell and reroutes the nets of the cells that moved. A
# functional ECO moves no existing cell.
set movable [concat $fresh $resized]
set free_nets {}
foreach inst $movable {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set free_nets [$net getName] 1 }
  }
}
if {!$keep_fill} {
  progress "[eco_held_wiring $block $free_nets] shapes of held wiring read"
  if {[catch {eco_legalize $block $movable} placed_again]} {
    if {[llength $patch_nets]} {
      fail "eco: $placed_again"
    }
    progress "legalization between locked cells failed ($placed_again), legalizing every cell"
    detailed_placement
  } else {
    progress "$placed_again cells placed again for V1 landings"
  }
  check_placement -verbose
  set unplaced 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { incr unplaced }
  }
  if {$unplaced} {
    fail "eco: $unplaced cells unplaced after legalization"
  }
}
if {!$keep_fill} {
  progress "new and resized cells legalized"
}
report_slack repaired

# Collect the nets whose pins changed or moved
set touched {}
foreach name $patch_nets {
  dict set touched $name 1
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_terms $net]} {
    dict set touched $name 1
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    lassign [dict get $cells_before $name] master origin orient
    if {$master eq [[$inst getMaster] getName] && $origin eq [$inst getOrigin] && $orient eq [$inst getOrient]} continue
    if {$master eq [[$inst getMaster] getName]} { incr moved }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
progress "$moved unchanged cells moved, [dict size $touched] nets touched"

# Remove the wires of touched nets
set destroyed 0
dict for {name flag} $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
progress "$destroyed wires destroyed"

# Close the round
# Every net is routed globally again, with the global-route stage's layer
# reserves, and only the touched nets take the new routes. The incremental
# global route is not used, because it removed every net's wiring once
# pin_access had run inside it (run r15).
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15
if {[catch {global_route -congestion_iterations 100 -congestion_report_file $::report_dir/${tag}_congestion.rpt} message]} {
  fail "eco: global route: $message"
}
progress "global route done"

# Fill the rows again
# The decap cells carry M1 obstructions, so the router must see them. The
# fill comes out as it was in every row that no changed cell touches.
array set vt_tag {LVT L RVT R SLVT SL}
if {!$keep_fill} {
  set fillers {}
  foreach vt $::platform_vt_list {
    foreach pattern {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${pattern}_ASAP7_75t_$vt_tag($vt)
    }
  }
  filler_placement $fillers
  check_placement -verbose
}
connect_supplies
progress "rows filled"

# Write the patched layout and the global routes of the touched nets
set route_def ${prefix}_unrouted.def
set route_nets ${prefix}_nets.txt
set route_guides ${prefix}_guides.txt
set route_wires ${prefix}_wires.txt
write_def $route_def
set out [open $route_nets w]
puts $out [join [lsort [dict keys $touched]] \n]
close $out
set out [open $route_guides w]
set unguided 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set guides [$net getGuides]
  if {![llength $guides]} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { incr unguided }
    continue
  }
  puts $out $name
  puts $out "("
  foreach guide $guides {
    set box [$guide getBox]
    puts $out "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
  }
  puts $out ")"
}
close $out
if {$unguided} {
  fail "eco: $unguided touched nets have no global route"
}
progress "wrote $route_def and the global routes of [dict size $touched] nets"

# Route the touched nets in a session of their own
# That session holds every other net as obstructions, so their wires stay
# exactly as routed.
set route_start [clock seconds]
set ::env(ECO_ROUTE_DEF) $route_def
set ::env(ECO_ROUTE_NETS) $route_nets
set ::env(ECO_ROUTE_GUIDES) $route_guides
set ::env(ECO_ROUTE_WIRES) $route_wires
set ::env(ECO_ROUTE_DRC) $::report_dir/${tag}_route_drc.rpt
file delete $route_wires
if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(THREADS) \
    -log $::run_dir/logs/[file tail $prefix]_route.log [file join [file dirname $eco_script] eco_route.tcl] >@ stdout 2>@ stderr} message]} {
  fail "eco: detailed route of the touched nets: $message"
}
set route_seconds [expr {[clock seconds] - $route_start}]
progress "touched nets routed in $route_seconds s"

# Encode the routed wires of the touched nets
# A path is opened once the next step shows whether it carries a rule.
proc open_path {encoder record rule} {
  global block tech ids
  set layer [$tech findLayer [lindex $record end-1]]
  set type [lindex $record end]
  set arguments {}
  if {$rule ne ""} {
    lappend arguments [[$block findNonDefaultRule $rule] getLayerRule $layer]
  }
  switch -- [lindex $record 0] {
    path { $encoder newPath $layer $type {*}$arguments }
    junction { $encoder newPath [dict get $ids [lindex $record 1]] $type {*}$arguments }
    short { $encoder newPathShort [dict get $ids [lindex $record 1]] $layer $type {*}$arguments }
    vwire { $encoder newPathVirtualWire [dict get $ids [lindex $record 1]] $layer $type {*}$arguments }
  }
}
set tech [ord::get_db_tech]
set encoder [odb::dbWireEncoder]
set encoded {}
set in [open $route_wires r]
set pending ""
while {[gets $in record] >= 0} {
  set step [lindex $record 0]
  if {$pending ne ""} {
    if {$step eq "rule"} {
      open_path $encoder $pending [lindex $record 1]
      set pending ""
      continue
    }
    open_path $encoder $pending ""
    set pending ""
  }
  switch -- $step {
    net {
      set name [lindex $record 1]
      set net [$block findNet $name]
      if {$net eq "NULL" || ![dict exists $touched $name] || [$net getWire] ne "NULL"} {
        fail "eco: $route_wires names $name, which is not an unrouted touched net"
      }
      $encoder begin [odb::dbWire_create $net]
      set ids {}
    }
    path - junction - short - vwire {
      set pending $record
    }
    point - point_ext {
      lassign $record step id x y ext
      if {$step eq "point"} {
        dict set ids $id [$encoder addPoint $x $y]
      } else {
        dict set ids $id [$encoder addPoint $x $y $ext]
      }
    }
    via {
      set via [$block findVia [lindex $record 2]]
      if {$via eq "NULL"} { fail "eco: via [lindex $record 2] of $name is not in the database" }
      dict set ids [lindex $record 1] [$encoder addVia $via]
    }
    tech_via {
      set via [$tech findVia [lindex $record 2]]
      if {$via eq "NULL"} { fail "eco: via [lindex $record 2] of $name is not in the technology" }
      dict set ids [lindex $record 1] [$encoder addTechVia $via]
    }
    rect {
      $encoder addRect {*}[lrange $record 1 4]
    }
    iterm {
      $encoder addITerm [[$block findInst [lindex $record 1]] findITerm [lindex $record 2]]
    }
    bterm {
      $encoder addBTerm [$block findBTerm [lindex $record 1]]
    }
    end {
      $encoder end
      dict set encoded [lindex $record 1] 1
    }
    default {
      fail "eco: unknown step $step in $route_wires"
    }
  }
}
close $in
file delete $route_def
progress "wires of [dict size $encoded] touched nets encoded"

# Fail on open nets and antenna violations
set open 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr open
    if {$open <= 10} { puts "unrouted net: [$net getName]" }
  }
}
if {$open} {
  fail "eco: $open nets unrouted"
}
set antennas [check_antennas -report_file $::report_dir/${tag}_antennas.txt]
if {$antennas} {
  fail "eco: $antennas antenna violations, see $::report_dir/${tag}_antennas.txt"
}
progress "no open nets or antenna violations"

# Write the database before extraction, which drops the router's patches
connect_supplies
write_db $output
progress "wrote $output"

# Report on extracted parasitics
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $::platform_kit/rcx_patterns.rules
write_spef ${prefix}.spef
foreach corner {ss ff} {
  read_spef -corner $corner ${prefix}.spef
}
set after [report_slack after]
foreach corner [dict keys $before] {
  lassign [dict get $before $corner] setup_wns setup_tns setup_below hold_wns hold_tns hold_below
  lassign [dict get $after $corner] new_setup_wns new_setup_tns new_setup_below new_hold_wns new_hold_tns new_hold_below
  puts [format "eco: %s setup WNS %.1f -> %.1f ps, hold WNS %.1f -> %.1f ps, endpoints below margin %d -> %d" \
    $corner $setup_wns $new_setup_wns $hold_wns $new_hold_wns \
    [expr {$setup_below + $hold_below}] [expr {$new_setup_below + $new_hold_below}]]
}
hold_scan_enable
report_stage $tag [list cells_added [llength $fresh] cells_resized [llength $resized] cells_removed $removed \
  nets_rerouted [dict size $touched] route_s $route_seconds macro_lead_ff_ps [report_macro_lead $tag]]
progress done
