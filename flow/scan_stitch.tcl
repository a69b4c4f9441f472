# Scan chain stitching

source [file join [file dirname [info script]] common.tcl]
load_libraries
read_db $::run_dir/4_place.odb
read_constraints $::env(FUNC_SDC)

set block [ord::get_db_block]
set core_chains 12
set domains {clk {0 1 2 3 4 5 6 7 8 9 10 11} ring_clk 12 apb_clk 13}

# Classify buffers and inverters from Liberty
set ::repeaters {}
foreach cell [get_lib_cells *] {
  if {[$cell is_buffer]} {
    dict set ::repeaters [get_name $cell] buffer
  } elseif {[$cell is_inverter]} {
    dict set ::repeaters [get_name $cell] inverter
  }
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Return {port bterm} or {pin iterm} for the driver of a net
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {none NULL}
}

# Follow a net back through buffers and inverters
# Returns the driver, the last load pin passed and the inversion count.
proc trace_back {iterm} {
  set inversions 0
  set load $iterm
  while {1} {
    set net [$load getNet]
    if {$net eq "NULL"} {
      return [list none NULL $load $inversions]
    }
    lassign [net_driver $net] kind driver
    if {$kind ne "pin"} {
      return [list $kind $driver $load $inversions]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![dict exists $::repeaters $master]} {
      return [list $kind $driver $load $inversions]
    }
    if {[dict get $::repeaters $master] eq "inverter"} {
      incr inversions
    }
    set load [input_pin [$driver getInst]]
  }
}

# Trace a clock pin to its port through buffers, inverters and clock gates
proc clock_source {iterm} {
  set inversions 0
  while {1} {
    lassign [trace_back $iterm] kind driver load passed
    incr inversions $passed
    if {$kind eq "port"} {
      return [list [$driver getName] $inversions]
    }
    if {$kind ne "pin" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return [list "" $inversions]
    }
    set iterm [[$driver getInst] findITerm CLK]
  }
}

# Collect load pins behind a net, through buffers and inverters
proc fanout_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $::repeaters [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[fanout_pins [$output getNet]]
        }
      }
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}

# Sort flops by clock domain
# Spare flops are left off the chains, so that the core chains keep their
# balance. The scan check judges their clock and ties on a line of its own.
set flops {clk {} ring_clk {} apb_clk {}}
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    incr spare_count
    continue
  }
  if {![string match SDFH* [$master getName]]} {
    fail "scan stitch: [$inst getName] ([$master getName]) is not a scan flop"
  }
  lassign [clock_source [$inst findITerm CLK]] port inversions
  if {![dict exists $flops $port]} {
    fail "scan stitch: clock of [$inst getName] traces to '$port', not to a clock port"
  }
  if {$inversions % 2} {
    fail "scan stitch: [$inst getName] is clocked on the falling edge of $port"
  }
  dict lappend flops $port $inst
}
dict for {port members} $flops {
  puts "scan stitch: [llength $members] flops in the $port domain"
}
puts "scan stitch: $spare_count spare flops left off the chains"

# Find synchroniser first stages and their second stages
# A first stage is followed by its own second stage in the chain, so that its
# output feeds no other flop and a chain never ends on it.
set sync_names {}
set in [open $::report_dir/sync_flops.txt r]
foreach line [split [read $in] "\n"] {
  if {[string trim $line] ne ""} {
    lappend sync_names [string trim $line]
  }
}
close $in
set sync_insts {}
foreach name $sync_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "scan stitch: synchroniser flop $name not found"
  }
  lappend sync_insts $inst
}
set first_stages {}
foreach inst $sync_insts {
  lassign [trace_back [$inst findITerm D]] kind driver
  if {$kind eq "pin" && [$driver getInst] in $sync_insts} continue
  set followers {}
  foreach pin [fanout_pins [[$inst findITerm QN] getNet]] {
    if {[[$pin getMTerm] getName] eq "D" && [string match SDFH* [[[$pin getInst] getMaster] getName]]} {
      lappend followers [$pin getInst]
    }
  }
  if {[llength $followers] != 1} {
    fail "scan stitch: [$inst getName] drives [llength $followers] flops, expected its second stage only"
  }
  dict set first_stages $inst [lindex $followers 0]
  puts "scan stitch: first stage [$inst getName], second stage [[lindex $followers 0] getName]"
}

# Read flop centres
set position {}
foreach inst [concat {*}[dict values $flops]] {
  set box [$inst getBBox]
  dict set position $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Order one group as serpentine bands
# The band height that balances the horizontal and vertical steps is
# sqrt(3 / density) for flops spread evenly over the group's box.
proc serpentine {insts upward start_x} {
  global position row_height
  if {[llength $insts] == 0} {
    return {}
  }
  set xs [lmap inst $insts {lindex [dict get $position $inst] 0}]
  set ys [lmap inst $insts {lindex [dict get $position $inst] 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set area [expr {max(1.0, double([tcl::mathfunc::max {*}$xs] - $x0)) * max(1.0, double([tcl::mathfunc::max {*}$ys] - $y0))}]
  set band [expr {max(1, round(sqrt(3.0 * $area / [llength $insts]) / $row_height)) * $row_height}]
  set bands {}
  foreach inst $insts x $xs y $ys {
    dict lappend bands [expr {($y - $y0) / $band}] [list $inst $x]
  }
  set order [lsort -integer [dict keys $bands]]
  if {!$upward} {
    set order [lreverse $order]
  }
  set result {}
  set x $start_x
  foreach key $order {
    set members [lsort -integer -index 1 [dict get $bands $key]]
    set low [lindex $members 0 1]
    set high [lindex $members end 1]
    if {abs($x - $high) < abs($x - $low)} {
      set members [lreverse $members]
    }
    lappend result {*}[lmap member $members {lindex $member 0}]
    set x [lindex $members end 1]
  }
  return $result
}

# Order one chain: up the west half, down the east half
proc order_chain {insts start_x} {
  global position
  set by_x [lsort -integer -index 1 [lmap inst $insts {list $inst [lindex [dict get $position $inst] 0]}]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] {lindex $item 0}]
  set east [lmap item [lrange $by_x $half end] {lindex $item 0}]
  set up [serpentine $west 1 $start_x]
  set end_x [expr {[llength $up] ? [lindex [dict get $position [lindex $up end]] 0] : $start_x}]
  return [concat $up [serpentine $east 0 $end_x]]
}

proc port_x {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Split the core flops into strips of equal count
# Strips are taken west to east and given to the core chains in the order of
# their scan_in pins, so that the chain wires do not cross at the pins.
set by_x [lsort -integer -index 1 [lmap inst [dict get $flops clk] {list $inst [lindex [dict get $position $inst] 0]}]]
set core_count [llength $by_x]
set pin_order [lsort -integer -index 1 [lmap chain [dict get $domains clk] {list $chain [port_x scan_in\[$chain\]]}]]
set members {}
set start 0
for {set strip 0} {$strip < $core_chains} {incr strip} {
  set end [expr {($strip + 1) * $core_count / $core_chains}]
  set chain [lindex $pin_order $strip 0]
  dict set members $chain [lmap item [lrange $by_x $start [expr {$end - 1}]] {lindex $item 0}]
  set start $end
}
dict set members 12 [dict get $flops ring_clk]
dict set members 13 [dict get $flops apb_clk]

# Keep each synchroniser pair in one chain
dict for {first second} $first_stages {
  set home ""
  set away ""
  dict for {chain insts} $members {
    if {$first in $insts} { set home $chain }
    if {$second in $insts} { set away $chain }
  }
  if {$home ne $away} {
    if {$home >= $core_chains || $away >= $core_chains} {
      fail "scan stitch: [$first getName] and [$second getName] are in different clock domains"
    }
    set list [dict get $members $away]
    dict set members $away [lsearch -all -inline -not -exact $list $second]
    dict lappend members $home $second
    puts "scan stitch: moved [$second getName] from chain $away to chain $home"
  }
}

# Find the flops that each domain reset clears
# With every reset synchroniser's output asserted and the functional case
# analysis in place, a flop whose D input is then constant is known after reset.
set reset_pins {}
foreach inst [$block getInsts] {
  if {[string match {u_*_reset.rst_sync*} [$inst getName]]} {
    lappend reset_pins [get_pins [$inst getName]/QN]
  }
}
if {[llength $reset_pins] != 3} {
  fail "scan stitch: found [llength $reset_pins] reset synchroniser outputs, expected 3"
}
set_case_analysis 0 $reset_pins
set reset_flops {}
foreach inst [concat {*}[dict values $flops]] {
  if {[sta::pin_sim_logic_value [get_pins [$inst getName]/D]] in {0 1}} {
    dict set reset_flops $inst 1
  }
}
unset_case_analysis $reset_pins
puts "scan stitch: [dict size $reset_flops] flops are known after reset"

# Give every chain a flop with a reset
# A core chain cut from a stripe of datapath registers can hold none. It then
# takes the reset flop of another chain of its domain nearest to its own
# middle, from a chain that keeps at least one more.
proc chain_reset_flops {insts} {
  global reset_flops first_stages
  return [lmap inst $insts {expr {[dict exists $reset_flops $inst] && ![dict exists $first_stages $inst] &&
    $inst ni [dict values $first_stages] ? $inst : [continue]}}]
}
foreach chain [dict get $domains clk] {
  if {[llength [chain_reset_flops [dict get $members $chain]]]} continue
  set xs [lmap inst [dict get $members $chain] {lindex [dict get $position $inst] 0}]
  set ys [lmap inst [dict get $members $chain] {lindex [dict get $position $inst] 1}]
  set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set best ""
  foreach other [dict get $domains clk] {
    if {$other == $chain} continue
    set candidates [chain_reset_flops [dict get $members $other]]
    if {[llength $candidates] < 2} continue
    foreach inst $candidates {
      lassign [dict get $position $inst] x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $inst $other]
      }
    }
  }
  if {$best eq ""} {
    fail "scan stitch: no reset flop to lend to chain $chain"
  }
  lassign $best distance inst other
  dict set members $other [lsearch -all -inline -not -exact [dict get $members $other] $inst]
  dict lappend members $chain $inst
  puts "scan stitch: chain $chain takes [$inst getName] from chain $other, [format %.1f [expr {$distance / 1000.0}]] um from its middle"
}

# End a chain on a flop with a reset
# The last flop drives scan_out in the functional mode as well, so the port is
# known after reset only if that flop is reset. The reset flop nearest the
# chain's end is moved there, and synchroniser stages are never moved.
proc end_on_reset_flop {chain order} {
  global position first_stages reset_flops
  if {[dict exists $reset_flops [lindex $order end]]} {
    return $order
  }
  lassign [dict get $position [lindex $order end]] x0 y0
  set best ""
  set best_distance 0
  foreach inst $order {
    if {![dict exists $reset_flops $inst]} continue
    if {[dict exists $first_stages $inst] || $inst in [dict values $first_stages]} continue
    lassign [dict get $position $inst] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "scan stitch: chain $chain has no flop with a reset to end on"
  }
  puts "scan stitch: chain $chain ends on [$best getName], moved [expr {$best_distance / 1000.0}] um"
  return [concat [lsearch -all -inline -not -exact $order $best] [list $best]]
}

# Order every chain and place second stages after their first stages
set chains {}
for {set chain 0} {$chain < 14} {incr chain} {
  set order [order_chain [dict get $members $chain] [port_x scan_in\[$chain\]]]
  dict for {first second} $first_stages {
    if {$first ni $order} continue
    set order [lsearch -all -inline -not -exact $order $second]
    set at [lsearch -exact $order $first]
    set order [linsert $order [expr {$at + 1}] $second]
  }
  set order [end_on_reset_flop $chain $order]
  if {[dict exists $first_stages [lindex $order end]]} {
    fail "scan stitch: chain $chain would end on the synchroniser first stage [[lindex $order end] getName]"
  }
  dict set chains $chain $order
}

# Check balance of the core chains
set core_lengths [lmap chain [dict get $domains clk] {llength [dict get $chains $chain]}]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
if {$longest > 1.05 * $shortest} {
  fail "scan stitch: core chains from $shortest to $longest flops, over 5% apart"
}

# Find the tie connection behind a scan_out port
# Returns the pin or port to move off the constant net.
proc tie_connection {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  lassign [net_driver $net] kind driver
  if {$kind ne "pin"} {
    fail "scan stitch: $port has no driving cell"
  }
  if {[string match TIE* [[[$driver getInst] getMaster] getName]]} {
    return $bterm
  }
  set inst [$driver getInst]
  if {![dict exists $::repeaters [[$inst getMaster] getName]]} {
    fail "scan stitch: $port is driven by [$inst getName], not by a tie cell or a buffer"
  }
  lassign [trace_back [input_pin $inst]] kind driver load
  if {$kind ne "pin" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    fail "scan stitch: $port does not trace back to a tie cell"
  }
  return $load
}

proc connect_to {term net} {
  $term disconnect
  $term connect $net
}

# Stitch each chain
# The last flop drives the port through the buffer that synthesis put on the
# tied output, which is kept as the port's output buffer.
set ties {}
dict for {chain order} $chains {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  foreach inst $order {
    connect_to [$inst findITerm SI] $net
    set net [[$inst findITerm QN] getNet]
  }
  set term [tie_connection scan_out\[$chain\]]
  set tie_net [$term getNet]
  connect_to $term $net
  dict set ties [$tie_net getName] $tie_net
}

# Remove tie cells left without loads
foreach tie_net [dict values $ties] {
  set loads 0
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  incr loads [llength [$tie_net getBTerms]]
  lassign [net_driver $tie_net] kind driver
  if {$loads == 0} {
    set tie [$driver getInst]
    puts "scan stitch: removing unloaded tie cell [$tie getName]"
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  } else {
    puts "scan stitch: tie cell [[$driver getInst] getName] keeps $loads loads"
  }
}

# Estimate each chain's wire from pin to pin
proc pin_point {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc chain_wire {chain order} {
  set block [ord::get_db_block]
  set points [list [pin_point [$block findBTerm scan_in\[$chain\]]]]
  foreach inst $order {
    lappend points [pin_point [$inst findITerm SI]] [pin_point [$inst findITerm QN]]
  }
  set out [$block findBTerm scan_out\[$chain\]]
  lassign [net_driver [$out getNet]] kind driver
  if {$kind eq "pin"} {
    lappend points [pin_point [input_pin [$driver getInst]]] [pin_point $driver]
  }
  lappend points [pin_point $out]
  set length 0
  foreach {from to} $points {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return [expr {$length / double([$block getDbUnitsPerMicron])}]
}
set wires {}
dict for {chain order} $chains {
  dict set wires $chain [chain_wire $chain $order]
}

# Buffer each scan input at its pin
# The scan inputs had no loads when placement buffered the ports, so each one
# that reaches its first flop straight gets its buffer here.
set dbu [$block getDbUnitsPerMicron]
for {set chain 0} {$chain < 14} {incr chain} {
  set bterm [$block findBTerm scan_in\[$chain\]]
  set loads [lmap iterm [[$bterm getNet] getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $loads] == 1 && [dict exists $::repeaters [lindex $loads 0]]} continue
  set box [$bterm getBBox]
  insert_buffer -buffer_cell [lindex $::platform_buffer 0] -net [get_nets [[$bterm getNet] getName]] \
    -buffer_name scan_in_buffer_$chain -net_name scan_in_net_$chain -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  puts "scan stitch: buffered scan_in\[$chain\]"
}

# Buffer the long chain ends
# The chains start and end at the scan pins on the south edge, so the last
# flop of a chain would otherwise drive up to 200 um of wire, its functional
# loads included.
set cells_before [llength [$block getInsts]]
set_routing_and_rc
apply_dont_use
release_scan_enable
estimate_parasitics -placement
repair_design
puts "scan stitch: repair_design added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# Legalize the new buffers
detailed_placement
check_placement -verbose
connect_supplies
hold_scan_enable

# Report setup in the functional mode
estimate_parasitics -placement
puts [format "scan stitch: setup WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]

# Count inversions along each chain
# Each flop passes its scan input to QN inverted, and any inverter on the
# way adds one.
proc chain_inversions {chain order} {
  set block [ord::get_db_block]
  set inversions 0
  set source [$block findBTerm scan_in\[$chain\]]
  foreach inst $order {
    lassign [trace_back [$inst findITerm SI]] kind driver load passed
    if {$driver ne $source} {
      fail "scan stitch: chain $chain broken at the scan input of [$inst getName]"
    }
    incr inversions [expr {$passed + 1}]
    set source [$inst findITerm QN]
  }
  lassign [trace_back [$block findBTerm scan_out\[$chain\]]] kind driver load passed
  if {$driver ne $source} {
    fail "scan stitch: chain $chain broken at scan_out\[$chain\]"
  }
  return [expr {$inversions + $passed}]
}

# Write the chain report
set report [open $::report_dir/scan_chains.txt w]
puts $report [format "%-5s %-8s %6s %10s %9s  %s  %s" chain domain length inversions wire_um first last]
set total_wire 0.0
dict for {chain order} $chains {
  dict for {port list} $domains {
    if {$chain in $list} { set domain $port }
  }
  set wire [dict get $wires $chain]
  set total_wire [expr {$total_wire + $wire}]
  set line [format "%-5d %-8s %6d %10d %9.1f  %s  %s" $chain $domain [llength $order] [chain_inversions $chain $order] $wire \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  puts $report $line
  puts "scan stitch: $line"
}
close $report
puts [format "scan stitch: core chains %d to %d flops, %.0f um of scan wire in all" $shortest $longest $total_wire]

write_db $::run_dir/5_scan.odb
