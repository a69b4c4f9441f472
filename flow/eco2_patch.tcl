# Metal-only ECO 2 on release 2.0's final database

source [file join [file dirname [info script]] multi_corner.tcl]
set start [clock seconds]
proc progress {message} {
  puts [format "eco2: %s (%d s)" $message [expr {[clock seconds] - $::start}]]
}

set output $::env(ECO2_OUTPUT)
set used_list $::env(ECO2_USED)
set patch_report $::env(ECO2_REPORT)
set net_list $::env(ECO2_NETS)
load_corners
read_db $::env(ECO2_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
progress "read $::env(ECO2_INPUT)"

# Record every cell before the patch
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient] [$inst getPlacementStatus]]
}

# Read the patch
set gates {}
set moves {}
set cuts {}
set in [open $::env(ECO2_PATCH) r]
set number 0
while {[gets $in line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} continue
  switch -- [lindex $words 0] {
    gate {
      if {[llength $words] < 5} { fail "eco2: line $number of the patch is short" }
      lappend gates [list $number {*}[lrange $words 1 end]]
    }
    move {
      if {[llength $words] != 3} { fail "eco2: line $number of the patch is not 'move PIN NET'" }
      lappend moves [list $number {*}[lrange $words 1 end]]
    }
    cut {
      if {[llength $words] != 2} { fail "eco2: line $number of the patch is not 'cut PIN'" }
      lappend cuts [list $number [lindex $words 1]]
    }
    default {
      fail "eco2: line $number of the patch starts with [lindex $words 0]"
    }
  }
}
close $in
progress "[llength $gates] spares and [llength $moves] moved pins in $::env(ECO2_PATCH)"

proc find_iterm {reference number} {
  set slash [string last / $reference]
  set inst [$::block findInst [string range $reference 0 [expr {$slash - 1}]]]
  if {$slash < 0 || $inst eq "NULL"} {
    fail "eco2: line $number names $reference, which is no pin of the database"
  }
  set iterm [$inst findITerm [string range $reference [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    fail "eco2: line $number names $reference, which is no pin of the database"
  }
  return $iterm
}

# Find or create the net that an input names
# A pin reference takes the net on that pin, and any other name is a new net.
set new_nets {}
proc patch_net {reference number} {
  if {[string first / $reference] >= 0} {
    set net [[find_iterm $reference $number] getNet]
    if {$net eq "NULL"} {
      fail "eco2: line $number names $reference, which has no net"
    }
    return $net
  }
  if {![string match eco2_* $reference]} {
    fail "eco2: line $number names the new net $reference, which does not start with eco2_"
  }
  set net [$::block findNet $reference]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $reference]
    dict set ::new_nets $reference 1
  } elseif {![dict exists $::new_nets $reference]} {
    fail "eco2: line $number names the new net $reference, which the database already has"
  }
  return $net
}

# Join the spares
# Only the tie connections of joined pins are cut. The spare and the tie
# net are released for the edit and held again after it.
set touched {}
set used {}
set released_nets {}
foreach gate $gates {
  lassign $gate number function spare
  set inst [$block findInst $spare]
  if {$inst eq "NULL" || ![regexp {^spare_(\d+)_(\d+)_([A-Za-z0-9]+)_\d+$} $spare -> column row type]} {
    fail "eco2: line $number names $spare, which is no spare"
  }
  set master [[$inst getMaster] getName]
  if {![string match ${type}_* $master]} {
    fail "eco2: $spare is a $master"
  }
  if {[dict exists $used $spare]} {
    fail "eco2: line $number uses $spare twice"
  }
  set hold [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set driven ""
  foreach binding [lrange $gate 3 end] {
    if {![regexp {^([A-Z0-9]+)=(\S+)$} $binding -> pin reference]} {
      fail "eco2: line $number has the binding $binding"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "eco2: line $number binds $pin, which $spare lacks"
    }
    set old [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$old ne "NULL"} {
        fail "eco2: output $spare/$pin is already connected"
      }
      set net [patch_net $reference $number]
      set driven [$net getName]
    } else {
      if {$old eq "NULL" || ![string match spare_${column}_${row}_tie_* [$old getName]]} {
        fail "eco2: input $spare/$pin is not on its group's tie nets"
      }
      set net [patch_net $reference $number]
      if {[$old isDoNotTouch]} {
        $old setDoNotTouch 0
        dict set released_nets [$old getName] $old
      }
      $iterm disconnect
      dict set touched [$old getName] 1
    }
    $iterm connect $net
    dict set touched [$net getName] 1
  }
  if {$driven eq ""} {
    fail "eco2: line $number drives no net"
  }
  $inst setDoNotTouch $hold
  dict set used $spare [list $master $driven $function $number]
}
dict for {name net} $released_nets {
  $net setDoNotTouch 1
}

# Move the pins that the change takes off their nets
foreach move $moves {
  lassign $move number reference name
  set iterm [find_iterm $reference $number]
  if {![dict exists $new_nets $name]} {
    fail "eco2: line $number moves $reference to $name, which no spare drives"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect [$block findNet $name]
  dict set touched $name 1
}

# Cut the outputs of gates that the moves leave without loads
# The gate stays placed with its inputs where they were.
set dead {}
foreach cut $cuts {
  lassign $cut number reference
  set iterm [find_iterm $reference $number]
  set net [$iterm getNet]
  if {![$iterm isOutputSignal] || $net eq "NULL"} {
    fail "eco2: line $number cuts $reference, which drives no net"
  }
  foreach other [$net getITerms] {
    if {[$other isInputSignal]} {
      fail "eco2: line $number cuts $reference, whose net still has loads"
    }
  }
  if {[llength [$net getBTerms]]} {
    fail "eco2: line $number cuts $reference, whose net reaches a port"
  }
  $iterm disconnect
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
  lappend dead [[$iterm getInst] getName]
}
progress "[dict size $used] spares joined, [llength $moves] pins moved, [llength $cuts] outputs cut, [dict size $new_nets] new nets"

# Check that no cell changed and every new net has one driver and a load
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    fail "eco2: cell $name was added"
  }
  if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient] [$inst getPlacementStatus]]} {
    fail "eco2: cell $name changed"
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
  fail "eco2: cells were removed"
}
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set lengths {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
    lassign [pin_point $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {[dict exists $new_nets $name] && ($drivers != 1 || $loads < 1)} {
    fail "eco2: new net $name has $drivers drivers and $loads loads"
  }
  if {[llength $xs] > 1} {
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    dict set lengths $name $length
  }
}
progress "no cell added, removed, moved or resized; [dict size $touched] nets touched"

# Write the list of used spares, the touched nets and the report
set out [open $used_list w]
puts $out "# Generated by flow/eco2_patch.tcl from $::env(ECO2_PATCH); do not edit."
dict for {spare record} $used {
  lassign $record master driven
  puts $out "$spare $master $driven"
}
close $out
set out [open $net_list w]
puts $out [join [lsort [dict keys $touched]] \n]
close $out
set longest ""
set longest_um 0
dict for {name length} $lengths {
  if {[dict exists $new_nets $name] && $length > $longest_um} {
    set longest $name
    set longest_um $length
  }
}
set out [open $patch_report w]
puts $out "ECO 2 patch from $::env(ECO2_PATCH) on $::env(ECO2_INPUT)"
puts $out [format "spares used      %d" [dict size $used]]
puts $out [format "pins moved       %d" [llength $moves]]
puts $out [format "new nets         %d" [dict size $new_nets]]
puts $out [format "nets touched     %d" [dict size $touched]]
puts $out [format "longest new net  %s %.1f um (half perimeter of its pins)" $longest $longest_um]
puts $out ""
puts $out [format "%-26s %-22s %-6s %-22s %8s" spare master use drives um]
dict for {spare record} $used {
  lassign $record master driven function
  puts $out [format "%-26s %-22s %-6s %-22s %8.1f" $spare $master $function $driven [dict get $lengths $driven]]
}
close $out
progress "wrote $used_list, $net_list and $patch_report"

# Time the patch at SS on placement parasitics
# The new nets have no wires yet, so every net takes placement parasitics here.
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_routing_and_rc
estimate_parasitics -placement
set flag_flop [lindex [lsearch -all -inline -glob [dict keys $used] *SDFHx1*] 0]
set endpoints [list [get_pins $flag_flop/D] [get_pins "bridge_rdata\\\[4\\\]\$_SDFFCE_PN0P_/D"]]
for {set bit 0} {$bit < 32} {incr bit} {
  lappend endpoints [get_pins "u_bridge.stalls\\\[$bit\\\]\$_SDFF_PP0_/D"]
}
set out [open $::env(ECO2_TIMING) w]
puts $out "ECO 2 patch on placement parasitics, before routing: setup at SS and hold at FF into the flag, STALLS and read data bit 4"
close $out
report_checks -path_delay max -corner ss -to $endpoints -group_path_count 3 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 >> $::env(ECO2_TIMING)
report_checks -path_delay min -corner ff -to $endpoints -group_path_count 3 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 >> $::env(ECO2_TIMING)
set setup_worst [get_property [lindex [find_timing_paths -path_delay max -corner ss -to $endpoints -sort_by_slack] 0] slack]
set hold_worst [get_property [lindex [find_timing_paths -path_delay min -corner ff -to $endpoints -sort_by_slack] 0] slack]
progress "placement parasitics: setup slack $setup_worst ps at SS and hold slack $hold_worst ps at FF into the patch's endpoints"
set out [open $patch_report a]
puts $out ""
puts $out "placement parasitics: setup slack $setup_worst ps at SS, hold slack $hold_worst ps at FF into the patch's endpoints"
close $out

# Write the patched database and netlist
# The database is written before any extraction, as in the other stages.
write_db $output
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [file rootname $output].v
progress "wrote $output"
