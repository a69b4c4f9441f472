# Functional ECO 1 on the routed database

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_sites.tcl]
set start [clock seconds]
proc progress {message} {
  puts [format "eco1: %s (%d s)" $message [expr {[clock seconds] - $::start}]]
}

load_libraries
read_db $::env(ECO1_INPUT)
source $::env(ECO1_PATCH)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
progress "read $::env(ECO1_INPUT) and $::env(ECO1_PATCH)"

# Classify buffers and inverters from Liberty
set ::repeaters {}
foreach cell [get_lib_cells *] {
  if {[$cell is_buffer]} {
    dict set ::repeaters [get_name $cell] buffer
  } elseif {[$cell is_inverter]} {
    dict set ::repeaters [get_name $cell] inverter
  }
}

# Remove the fill
remove_fillers

# Record cells and net connections before the patch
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
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient] [$inst getPlacementStatus]]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_terms $net]
}
progress "fill removed, [dict size $cells_before] cells and [dict size $nets_before] nets recorded"

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    fail "eco1: no net $name"
  }
  return $net
}

proc find_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    fail "eco1: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "eco1: $inst_name has no pin $pin"
  }
  return $iterm
}

# Create the new nets and cells
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    fail "eco1: net $name already exists"
  }
  odb::dbNet_create $block $name
}
set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
    fail "eco1: cannot create $name ($master_name)"
  }
  lappend new_insts [odb::dbInst_create $block $master $name]
}

# Create the new flops as scan twins
# They are plain DFFHQNx<n> in synthesis, swapped for SDFHx<n> of the same Vt
# as the scan swap does.
set new_flops {}
foreach flop $eco_flops {
  lassign $flop name plain source inversions
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $plain -> drive vt]} {
    fail "eco1: new flop $name is a $plain"
  }
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
    fail "eco1: cannot create flop $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
  lappend new_flops [list $inst $source]
}
progress "[llength $eco_nets] nets, [llength $eco_cells] cells and [llength $eco_flops] flops created"

# Connect the new cells
foreach connection $eco_connections {
  lassign $connection inst_name pin net_name
  set iterm [find_iterm $inst_name $pin]
  if {[$iterm getNet] ne "NULL"} {
    fail "eco1: $inst_name/$pin is connected twice"
  }
  $iterm connect [find_net $net_name]
}

# Move the changed endpoints
set freed {}
foreach endpoint $eco_endpoints {
  lassign $endpoint inst_name pin net_name
  set iterm [find_iterm $inst_name $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend freed [$old getName]
  }
  $iterm disconnect
  $iterm connect [find_net $net_name]
}
progress "[llength $eco_connections] pins connected, [llength $eco_endpoints] endpoints moved"

# Remove the gates that the moved endpoints left without loads
# Only gates upstream of a freed net are candidates, so cells that were
# already unloaded in the database stay as they are.
proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$master isFiller] || [string match ICG* [$master getName]]} {
    return 0
  }
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    if {[$iterm getNet] ne "NULL" && [load_count [$iterm getNet]]} {
      return 0
    }
  }
  return $outputs
}
set removed {}
set removed_nets {}
while {[llength $freed]} {
  set net [$block findNet [lindex $freed end]]
  set freed [lrange $freed 0 end-1]
  if {$net eq "NULL" || [load_count $net]} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![removable $driver]} continue
  set outputs {}
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin_net
    } else {
      lappend freed [$pin_net getName]
    }
  }
  lappend removed [list [$driver getName] [[$driver getMaster] getName]]
  odb::dbInst_destroy $driver
  foreach output $outputs {
    if {[llength [$output getITerms]] + [llength [$output getBTerms]] == 0} {
      lappend removed_nets [$output getName]
      odb::dbNet_destroy $output
    }
  }
}
foreach cell $removed {
  puts "eco1: removed [lindex $cell 0] ([lindex $cell 1])"
}
progress "[llength $removed] dead gates and [llength $removed_nets] nets removed"

# Give the new cells their first locations
# A cell sits at the centroid of the driver of each net it reads and of the
# loads of each net it drives. A wide net counts by its driver only, so that
# a reset or enable tree does not pull cells into the middle of the die.
proc term_point {term} {
  if {[string match *dbBTerm* $term]} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set inst [$term getInst]
  if {[dict exists $::estimate $inst]} {
    return [dict get $::estimate $inst]
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    return {}
  }
  lassign [$term getAvgXY] ok x y
  if {!$ok} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}
proc neighbour_points {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
    if {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isInputSignal] && [$other getInst] ne $inst} {
          lappend points [term_point $other]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend points [term_point $bterm]
      }
    } else {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend points [term_point $other]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          lappend points [term_point $bterm]
        }
      }
    }
  }
  return [lsearch -all -inline -not -exact $points {}]
}
set ::estimate {}
for {set pass 0} {$pass < 50} {incr pass} {
  set next {}
  set shift 0
  foreach inst $new_insts {
    set points [neighbour_points $inst]
    if {![llength $points]} continue
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    if {[dict exists $::estimate $inst]} {
      lassign [dict get $::estimate $inst] x0 y0
      set shift [expr {max($shift, abs($x - $x0) + abs($y - $y0))}]
    } else {
      set shift inf
    }
    dict set next $inst [list $x $y]
  }
  set ::estimate $next
  if {[dict size $::estimate] == [llength $new_insts] && $shift < $dbu} break
}
if {[dict size $::estimate] != [llength $new_insts]} {
  fail "eco1: [expr {[llength $new_insts] - [dict size $::estimate]}] new cells connect to nothing placed"
}
progress "first locations after [expr {$pass + 1}] passes"

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Collect existing flop clock pins and scan enables by location
set clock_pins {}
set enable_pins {}
set se_port_net [[$block findBTerm scan_enable] getNet]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $::estimate $inst]} continue
  set point [term_point [$inst findITerm CLK]]
  dict lappend clock_pins [[[$inst findITerm CLK] getNet] getName] $point
  set se_net [[$inst findITerm SE] getNet]
  if {$se_net ne $se_port_net} {
    lappend enable_pins [list $point $se_net]
  }
}

# Clock each new flop from the nearest leaf net of its own clock source
# Leaf nets come from the patch, which lists the clock nets of the
# database flops behind the same port or clock gate.
set flop_report {}
foreach flop $new_flops {
  lassign $flop inst source
  set point [dict get $::estimate $inst]
  if {![dict exists $eco_clock_leaves $source]} {
    fail "eco1: no clock leaves for $source"
  }
  set best {}
  foreach name [dict get $eco_clock_leaves $source] {
    if {![dict exists $clock_pins $name]} continue
    foreach pin_point [dict get $clock_pins $name] {
      set gap [distance $point $pin_point]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $name]
      }
    }
  }
  if {$best eq ""} {
    fail "eco1: no clock leaf of $source found for [$inst getName]"
  }
  [$inst findITerm CLK] connect [find_net [lindex $best 1]]
  set best {}
  foreach pair $enable_pins {
    set gap [distance $point [lindex $pair 0]]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap [lindex $pair 1]]
    }
  }
  if {$best eq ""} {
    fail "eco1: no scan enable net below the port"
  }
  [$inst findITerm SE] connect [lindex $best 1]
  dict set flop_report $inst [list [[[$inst findITerm CLK] getNet] getName] [[lindex $best 1] getName]]
}
progress "[llength $new_flops] new flops on their clock leaves and scan enables"

# Trace the core scan chains
proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc scan_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend loads $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $::repeaters [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$output getNet]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set members {}
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "eco1: chain $chain reaches [llength $loads] scan inputs after [llength $members] flops"
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      if {[$load getName] ne "scan_out\[$chain\]"} {
        fail "eco1: chain $chain ends on [$load getName]"
      }
      return $members
    }
    lappend members [$load getInst]
    set net [[[$load getInst] findITerm QN] getNet]
  }
}
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11}
set chains {}
foreach chain $core_chains {
  dict set chains $chain [trace_chain $chain]
}
proc chain_lengths {} {
  return [lmap chain $::core_chains {llength [dict get $::chains $chain]}]
}
set lengths_before [chain_lengths]
progress "core chain lengths before: $lengths_before"

# Read the synchroniser flops, which keep their chain neighbours
set sync_flops {}
set in [open $::env(SYNC_FLOPS) r]
foreach line [split [read $in] "\n"] {
  set name [string trim $line]
  if {$name eq ""} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "eco1: synchroniser flop $name not found"
  }
  dict set sync_flops $inst 1
}
close $in

# Stitch each new flop between two neighbours of a short chain
# A flop goes to one of the shortest core chains, between the pair whose
# link it lengthens least. Only pairs linked by a plain net are split, so no
# scan buffer is left without a load.
set ::flop_points {}
proc flop_point {inst} {
  if {[dict exists $::estimate $inst]} {
    return [dict get $::estimate $inst]
  }
  if {![dict exists $::flop_points $inst]} {
    dict set ::flop_points $inst [term_point [$inst findITerm QN]]
  }
  return [dict get $::flop_points $inst]
}
set chain_of_flop {}
foreach flop $new_flops {
  set inst [lindex $flop 0]
  set point [dict get $::estimate $inst]
  set shortest [tcl::mathfunc::min {*}[chain_lengths]]
  set best {}
  foreach chain $core_chains {
    set members [dict get $chains $chain]
    if {[llength $members] > $shortest} continue
    for {set i 0} {$i < [llength $members] - 1} {incr i} {
      set prev [lindex $members $i]
      set next [lindex $members [expr {$i + 1}]]
      if {[dict exists $sync_flops $prev] || [dict exists $sync_flops $next]} continue
      if {[[$next findITerm SI] getNet] ne [[$prev findITerm QN] getNet]} continue
      set prev_point [flop_point $prev]
      set next_point [flop_point $next]
      set added [expr {[distance $prev_point $point] + [distance $point $next_point] - [distance $prev_point $next_point]}]
      if {$best eq "" || $added < [lindex $best 0]} {
        set best [list $added $chain $i]
      }
    }
  }
  if {$best eq ""} {
    fail "eco1: no chain pair to take [$inst getName]"
  }
  lassign $best added chain i
  set members [dict get $chains $chain]
  set prev [lindex $members $i]
  set next [lindex $members [expr {$i + 1}]]
  [$inst findITerm SI] connect [[$prev findITerm QN] getNet]
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
  dict set chains $chain [linsert $members [expr {$i + 1}] $inst]
  dict set chain_of_flop $inst $chain
  puts [format "eco1: [$inst getName] on chain %d after [$prev getName], %.1f um more scan wire" $chain [expr {$added / double($dbu)}]]
}

# Check the stitched chains against a fresh trace
foreach chain $core_chains {
  if {[trace_chain $chain] ne [dict get $chains $chain]} {
    fail "eco1: chain $chain does not trace as stitched"
  }
}
set lengths_after [chain_lengths]
set shortest [tcl::mathfunc::min {*}$lengths_after]
set longest [tcl::mathfunc::max {*}$lengths_after]
progress "core chain lengths after: $lengths_after"
if {$longest > 1.05 * $shortest} {
  fail "eco1: core chains from $shortest to $longest flops, over 5% apart"
}

# Fail on any input of a new cell left open
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      fail "eco1: [$inst getName]/[[$iterm getMTerm] getName] is left open"
    }
  }
}

# Place the new cells between the locked existing cells
set core [$block getCoreArea]
foreach inst $new_insts {
  lassign [dict get $::estimate $inst] x y
  set master [$inst getMaster]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set ::estimate $inst [list $x $y]
}
set existing {}
foreach inst [$block getInsts] {
  if {[dict exists $::estimate $inst]} continue
  lappend existing [list $inst [$inst getPlacementStatus]]
}
set free_nets {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set free_nets [$net getName] 1 }
  }
}
progress "[eco_held_wiring $block $free_nets] shapes of held wiring read"
if {[catch {eco_legalize $block $new_insts} placed_again]} {
  fail "eco1: $placed_again"
}
progress "$placed_again new cells placed again for V1 landings"
set moved 0
foreach pair $existing {
  set inst [lindex $pair 0]
  lassign [dict get $cells_before [$inst getName]] master origin orient
  if {$origin ne [$inst getOrigin] || $orient ne [$inst getOrient]} {
    incr moved
    puts "eco1: [$inst getName] moved from $origin to [$inst getOrigin]"
  }
}
if {$moved} {
  fail "eco1: $moved existing cells moved"
}
set displacements {}
foreach inst $new_insts {
  lappend displacements [distance [dict get $::estimate $inst] [$inst getOrigin]]
}
set displacements [lsort -integer $displacements]
set total [tcl::mathop::+ {*}$displacements]
puts [format "eco1: new cells displaced %.2f um on average, %.2f um at most" \
  [expr {$total / double([llength $displacements]) / $dbu}] [expr {[lindex $displacements end] / double($dbu)}]]
progress "new cells legalized, no existing cell moved"

# Fill the rows again
array set vt_tag {LVT L RVT R SLVT SL}
set fillers {}
foreach vt $::platform_vt_list {
  foreach pattern {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${pattern}_ASAP7_75t_$vt_tag($vt)
  }
}
filler_placement $fillers
check_placement -verbose
connect_supplies
check_taps eco1
progress "rows filled"

# List the nets whose connections changed
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_terms $net]} {
    lappend changed $name
  }
}
set changed [lsort $changed]
progress "[llength $changed] nets changed, [llength $removed_nets] removed"

# Write the database, the netlist and the lists
set output $::run_dir/eco1_placed
write_db $output.odb
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $output.v

set out [open $::report_dir/eco1_new_cells.txt w]
foreach inst $new_insts {
  lassign [$inst getOrigin] x y
  puts $out [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $out
set out [open $::report_dir/eco1_removed_cells.txt w]
foreach cell $removed {
  puts $out [join $cell " "]
}
close $out
set out [open $::report_dir/eco1_new_flops.txt w]
puts $out [format "%-40s %5s  %-28s %s" flop chain clock scan_enable]
foreach flop $new_flops {
  set inst [lindex $flop 0]
  lassign [dict get $flop_report $inst] clock_net se_net
  puts $out [format "%-40s %5d  %-28s %s" [$inst getName] [dict get $chain_of_flop $inst] $clock_net $se_net]
}
close $out
set out [open $::report_dir/eco1_nets.txt w]
puts $out [join $changed "\n"]
close $out
set out [open $::report_dir/eco1_removed_nets.txt w]
puts $out [join [lsort $removed_nets] "\n"]
close $out
set out [open $::report_dir/eco1_chains.txt w]
puts $out [format "%-5s %6s %6s" chain before after]
foreach chain $core_chains before $lengths_before after $lengths_after {
  puts $out [format "%-5d %6d %6d" $chain $before $after]
}
close $out
progress "wrote $output.odb, $output.v and the lists in $::report_dir"
