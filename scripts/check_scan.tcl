# Scan chain check
# Usage: CHECK_ODB=build/saat_slice/5_scan.odb openroad -exit -no_splash scripts/check_scan.tcl
# SYNC_FLOPS names the synchroniser list (default: reports/sync_flops.txt of RUN_DIR).
# CHECK_USED names the spares in use after an ECO (the patch's list), and
# CHECK_REPORT a file that takes the check's lines.

set odb_file $::env(CHECK_ODB)
set platform_file [file join $::env(PLATFORM_DIR) platform.tcl]
if {[info exists ::env(SYNC_FLOPS)]} {
  set sync_file $::env(SYNC_FLOPS)
} else {
  set sync_file [file join $::env(RUN_DIR) reports sync_flops.txt]
}
set chain_domains {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 clk 8 clk 9 clk 10 clk 11 clk 12 ring_clk 13 apb_clk}
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11}
set balance_limit 1.05
set failures 0
set lines {}

proc say {line} {
  puts $line
  lappend ::lines $line
}

proc check {name ok detail} {
  if {$ok} {
    say "PASS  $name: $detail"
  } else {
    say "FAIL  $name: $detail"
    incr ::failures
  }
}

proc finish {} {
  set verdict [expr {$::failures ? "CHECK_SCAN: FAIL ($::failures checks failed)" : "CHECK_SCAN: PASS"}]
  say $verdict
  if {[info exists ::env(CHECK_REPORT)]} {
    set out [open $::env(CHECK_REPORT) w]
    puts $out [join $::lines "\n"]
    close $out
  }
  exit [expr {$::failures ? 1 : 0}]
}

set inputs [list $odb_file $platform_file $sync_file]
if {[info exists ::env(CHECK_USED)]} {
  lappend inputs $::env(CHECK_USED)
}
foreach file $inputs {
  if {![file exists $file]} {
    check inputs 0 "missing $file"
    finish
  }
}

# Read the database and the Liberty views
source $platform_file
puts "check_scan: reading $odb_file"
read_db $odb_file
suppress_message STA 1212
foreach lib $::platform_lib(SS) {
  read_liberty $lib
}
set block [ord::get_db_block]

# Classify buffers and inverters from Liberty
set ::repeaters {}
foreach cell [get_lib_cells *] {
  if {[$cell is_buffer]} {
    dict set ::repeaters [get_name $cell] buffer
  } elseif {[$cell is_inverter]} {
    dict set ::repeaters [get_name $cell] inverter
  }
}

proc repeater_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[dict exists $::repeaters $master]} {
    return [dict get $::repeaters $master]
  }
  return ""
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follow a pin's net back through buffers and inverters
# Returns the driving port or pin and the inversion count.
proc source_of {term} {
  set inversions 0
  for {set depth 0} {$depth < 1000} {incr depth} {
    set net [$term getNet]
    if {$net eq "NULL"} {
      return [list NULL $inversions]
    }
    set driver NULL
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list NULL $inversions]
    }
    set kind [repeater_kind [$driver getInst]]
    if {$kind eq ""} {
      return [list $driver $inversions]
    }
    if {$kind eq "inverter"} {
      incr inversions
    }
    set term [input_pin [$driver getInst]]
  }
  return [list NULL $inversions]
}

# Trace a clock pin to its port through buffers, inverters and clock gates
proc clock_of {iterm} {
  set inversions 0
  while {1} {
    lassign [source_of $iterm] driver passed
    incr inversions $passed
    if {$driver eq "NULL"} {
      return [list none $inversions]
    }
    if {[string match *dbBTerm* $driver]} {
      return [list [$driver getName] $inversions]
    }
    set inst [$driver getInst]
    if {![string match ICG* [[$inst getMaster] getName]] || [[$driver getMTerm] getName] ne "GCLK"} {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $inversions]
    }
    set iterm [$inst findITerm CLK]
  }
}

# Collect the loads behind a net through buffers and inverters
# Returns pairs of load (pin or output port) and inversion count.
proc loads_of {net {inversions 0} {depth 0}} {
  set loads {}
  if {$depth > 1000} {
    return $loads
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set kind [repeater_kind $inst]
    if {$kind eq ""} {
      lappend loads [list $iterm $inversions]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend loads {*}[loads_of [$output getNet] [expr {$inversions + ($kind eq "inverter")}] [expr {$depth + 1}]]
      }
    }
  }
  return $loads
}

# Find every flop and its clock domain
# Spare cells are set aside here and judged together on the spare_flops line.
set flops {}
set spares {}
set domain_of {}
set plain {}
set falling {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
    continue
  }
  if {[string match ICG* [$master getName]]} continue
  if {![string match SDFH* [$master getName]]} {
    lappend plain [$inst getName]
    continue
  }
  lappend flops $inst
  lassign [clock_of [$inst findITerm CLK]] port inversions
  dict set domain_of $inst $port
  if {$port ni {clk ring_clk apb_clk}} {
    lappend unknown "[$inst getName] from $port"
  }
  if {$inversions % 2} {
    lappend falling [$inst getName]
  }
}
puts "check_scan: [llength $flops] scan flops, [llength $spares] spare sequential cells"
check scan_flops [expr {[llength $plain] == 0}] \
  "[llength $plain] sequential cells without scan[expr {[llength $plain] ? ", first [lindex $plain 0]" : ""}]"
check clock_sources [expr {[llength $unknown] == 0}] \
  "[llength $unknown] flops clocked from no clock port[expr {[llength $unknown] ? ", first [lindex $unknown 0]" : ""}]"
check clock_edges [expr {[llength $falling] == 0}] \
  "[llength $falling] flops on a falling edge[expr {[llength $falling] ? ", first [lindex $falling 0]" : ""}]"

# Check the scan enable of every flop and clock gate
set off_enable {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match SDFH* $name] && ![string match ICG* $name]} continue
  if {[string match spare_* [$inst getName]]} continue
  lassign [source_of [$inst findITerm SE]] driver inversions
  if {![string match *dbBTerm* $driver] || [$driver getName] ne "scan_enable" || $inversions % 2} {
    lappend off_enable [$inst getName]
  }
}
check scan_enable [expr {[llength $off_enable] == 0}] \
  "[llength $off_enable] flops or clock gates with SE not on scan_enable[expr {[llength $off_enable] ? ", first [lindex $off_enable 0]" : ""}]"

# Trace each chain from scan_in to scan_out
set chain_of {}
set chains {}
set broken {}
set twice {}
dict for {chain domain} $chain_domains {
  set in_port [$block findBTerm scan_in\[$chain\]]
  set out_port [$block findBTerm scan_out\[$chain\]]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    lappend broken "chain $chain has no scan_in or scan_out port"
    continue
  }
  set members {}
  set inversions 0
  set net [$in_port getNet]
  set ended 0
  while {$net ne "NULL"} {
    set next {}
    set ends {}
    foreach load [loads_of $net] {
      lassign $load term passed
      if {[string match *dbBTerm* $term]} {
        if {[string match scan_out* [$term getName]]} {
          lappend ends [list $term $passed]
        }
      } elseif {[[$term getMTerm] getName] eq "SI" && [string match SDFH* [[[$term getInst] getMaster] getName]]} {
        lappend next [list [$term getInst] $passed]
      }
    }
    if {[llength $next] + [llength $ends] != 1} {
      set from [expr {[llength $members] ? [[lindex $members end] getName] : "scan_in\[$chain\]"}]
      lappend broken "chain $chain after $from reaches [llength $next] scan inputs and [llength $ends] scan outputs"
      break
    }
    if {[llength $ends]} {
      lassign [lindex $ends 0] term passed
      if {[$term getName] ne "scan_out\[$chain\]"} {
        lappend broken "chain $chain ends on [$term getName]"
        break
      }
      incr inversions $passed
      set ended 1
      break
    }
    lassign [lindex $next 0] inst passed
    if {[dict exists $chain_of $inst]} {
      lappend twice "[$inst getName] in chains [dict get $chain_of $inst] and $chain"
      break
    }
    dict set chain_of $inst $chain
    lappend members $inst
    incr inversions [expr {$passed + 1}]
    set net [[$inst findITerm QN] getNet]
  }
  if {!$ended && [llength $broken] == 0} {
    lappend broken "chain $chain stops after [llength $members] flops"
  }
  set members [lmap inst $members {expr {$inst in $spares ? [continue] : $inst}}]
  dict set chains $chain [list $members $inversions $ended]
  set first [expr {[llength $members] ? [[lindex $members 0] getName] : "-"}]
  set last [expr {[llength $members] ? [[lindex $members end] getName] : "-"}]
  say [format "check_scan: chain %-2d %-8s %5d flops, %5d inversions, %s, first %s, last %s" $chain $domain \
    [llength $members] $inversions [expr {$ended ? "complete" : "BROKEN"}] $first $last]
}
check chains_complete [expr {[llength $broken] == 0}] \
  "[dict size $chain_domains] chains traced[expr {[llength $broken] ? ", [llength $broken] broken, first: [lindex $broken 0]" : ""}]"
check one_chain_each [expr {[llength $twice] == 0}] \
  "[llength $twice] flops reached twice[expr {[llength $twice] ? ", first: [lindex $twice 0]" : ""}]"
set unchained {}
foreach inst $flops {
  if {![dict exists $chain_of $inst]} {
    lappend unchained [$inst getName]
  }
}
check every_flop_chained [expr {[llength $unchained] == 0}] \
  "[expr {[llength $flops] - [llength $unchained]}] of [llength $flops] flops on a chain[expr {[llength $unchained] ? ", first missing [lindex $unchained 0]" : ""}]"

# Check domains: one a chain, the ring and APB domains whole
set mixed {}
dict for {chain domain} $chain_domains {
  if {![dict exists $chains $chain]} continue
  set found {}
  foreach inst [lindex [dict get $chains $chain] 0] {
    dict incr found [dict get $domain_of $inst]
  }
  if {[dict size $found] > 1 || ([dict size $found] == 1 && ![dict exists $found $domain])} {
    lappend mixed "chain $chain holds $found, planned $domain"
  }
}
check chain_domains [expr {[llength $mixed] == 0}] \
  "[llength $mixed] chains outside their planned domain[expr {[llength $mixed] ? ", first: [lindex $mixed 0]" : ""}]"
foreach {chain domain} {12 ring_clk 13 apb_clk} {
  set outside {}
  set total 0
  foreach inst $flops {
    if {[dict get $domain_of $inst] ne $domain} continue
    incr total
    if {![dict exists $chain_of $inst] || [dict get $chain_of $inst] != $chain} {
      lappend outside [$inst getName]
    }
  }
  set length [expr {[dict exists $chains $chain] ? [llength [lindex [dict get $chains $chain] 0]] : 0}]
  check "chain_${chain}_whole" [expr {[llength $outside] == 0 && $length == $total}] \
    "$length flops on chain $chain, $total in the $domain domain[expr {[llength $outside] ? ", first outside [lindex $outside 0]" : ""}]"
}

# Check core chain balance
set lengths {}
foreach chain $core_chains {
  lappend lengths [expr {[dict exists $chains $chain] ? [llength [lindex [dict get $chains $chain] 0]] : 0}]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
check core_balance [expr {$shortest > 0 && $longest <= $balance_limit * $shortest}] \
  "core chains from $shortest to $longest flops, limit [expr {round(($balance_limit - 1) * 100)}]%"

# Find synchroniser first stages
# A listed flop whose D comes from another listed flop is a later stage.
set sync_insts {}
set missing {}
set in [open $sync_file r]
foreach line [split [read $in] "\n"] {
  set name [string trim $line]
  if {$name eq ""} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
  } else {
    lappend sync_insts $inst
  }
}
close $in
set first_stages {}
foreach inst $sync_insts {
  lassign [source_of [$inst findITerm D]] driver inversions
  if {[string match *dbITerm* $driver] && [$driver getInst] in $sync_insts} continue
  lappend first_stages $inst
}
check sync_list [expr {[llength $missing] == 0 && [llength $first_stages] > 0}] \
  "[llength $sync_insts] synchroniser flops, [llength $first_stages] first stages[expr {[llength $missing] ? ", [llength $missing] not found, first [lindex $missing 0]" : ""}]"
set ends_on_sync {}
dict for {chain traced} $chains {
  set last [lindex $traced 0 end]
  if {$last ne "" && $last in $first_stages} {
    lappend ends_on_sync "chain $chain ends on [$last getName]"
  }
}
check chain_ends [expr {[llength $ends_on_sync] == 0}] \
  "[llength $ends_on_sync] chains end on a synchroniser first stage[expr {[llength $ends_on_sync] ? ", first: [lindex $ends_on_sync 0]" : ""}]"

# Check the spare flops
# A spare flop must be a clk tree sink reached through buffers and inverters
# only, with D, SI and SE on a tie cell's own net, no load on its outputs and
# no place on a chain.
proc tie_driven {iterm} {
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      set master [[[$driver getInst] getMaster] getName]
      return [expr {[string match TIEHI* $master] || [string match TIELO* $master]}]
    }
  }
  return 0
}

# Read the used list
# Only the names are read here. The spare check holds each used spare to its
# listed master and net.
set used {}
set unknown {}
if {[info exists ::env(CHECK_USED)]} {
  set in [open $::env(CHECK_USED) r]
  foreach line [split [read $in] "\n"] {
    set name [lindex [regexp -inline {^\s*([^#\s]\S*)} $line] 1]
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend unknown $name
    } elseif {$inst in $spares} {
      lappend used $inst
    }
  }
  close $in
}

set offenders {}
set unused [lmap inst $spares {expr {$inst in $used ? [continue] : $inst}}]
foreach inst $unused {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master]} {
    lappend offenders "$name is a $master, not a scan flop"
    continue
  }
  set faults {}
  lassign [source_of [$inst findITerm CLK]] driver inversions
  if {![string match *dbBTerm* $driver] || [$driver getName] ne "clk"} {
    set from [expr {$driver eq "NULL" ? "nothing" : [string match *dbBTerm* $driver] ? [$driver getName] :
      "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
    lappend faults "clock from $from"
  } elseif {$inversions % 2} {
    lappend faults "clock inverted"
  }
  foreach pin {D SI SE} {
    if {![tie_driven [$inst findITerm $pin]]} {
      lappend faults "$pin not on a tie cell"
    }
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
      lappend faults "[[$iterm getMTerm] getName] loaded"
    }
  }
  if {[dict exists $chain_of $inst]} {
    lappend faults "on chain [dict get $chain_of $inst]"
  }
  if {[llength $faults]} {
    lappend offenders "$name [join $faults {, }]"
  }
}
check spare_flops [expr {[llength $offenders] == 0}] \
  "[llength $unused] spare flops, [llength $offenders] off the clk tree, untied, loaded or chained[expr {[llength $offenders] ? ", first: [lindex $offenders 0]" : ""}]"
if {![info exists ::env(CHECK_USED)]} finish

# Check the spare flops in use
# Each is a functional flop on no chain: D driven by logic, SE and SI still
# on the group's tie cells and CLK on clk as placed.
set misused {}
foreach inst $used {
  set name [$inst getName]
  set faults {}
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    lappend misused "$name is a [[$inst getMaster] getName], not a scan flop"
    continue
  }
  lassign [source_of [$inst findITerm CLK]] driver inversions
  if {![string match *dbBTerm* $driver] || [$driver getName] ne "clk" || $inversions % 2} {
    lappend faults "clock not from clk"
  }
  lassign [source_of [$inst findITerm D]] driver inversions
  if {$driver eq "NULL"} {
    lappend faults "D undriven"
  } elseif {[tie_driven [$inst findITerm D]]} {
    lappend faults "D still on a tie cell"
  }
  foreach pin {SI SE} {
    if {![tie_driven [$inst findITerm $pin]]} {
      lappend faults "$pin not on a tie cell"
    }
  }
  if {[dict exists $chain_of $inst]} {
    lappend faults "on chain [dict get $chain_of $inst]"
  }
  if {[llength $faults]} {
    lappend misused "$name [join $faults {, }]"
  }
}
foreach name $unknown {
  lappend misused "$name of the used list not in the database"
}
check used_flops [expr {[llength $misused] == 0}] \
  "[llength $used] spare flops in use ([join [lmap inst $used {$inst getName}] {, }]), [llength $misused] not on clk with D driven, SE and SI tied and no chain[expr {[llength $misused] ? ", first: [lindex $misused 0]" : ""}]"

# List the fault sites that no chain tests
# A flop in use is never shifted, so none of its pins is tested, and a cell
# whose every load lies in that set is observed only through it.
set hidden {}
foreach inst $used {
  dict set hidden $inst [$inst getName]
}
set grown 1
while {$grown} {
  set grown 0
  dict for {inst through} $hidden {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} continue
        set cell [$driver getInst]
        if {[dict exists $hidden $cell] || [[$cell getMaster] isSequential] || [string match TIE* [[$cell getMaster] getName]]} continue
        set inside [expr {[llength [[$driver getNet] getBTerms]] == 0}]
        foreach load [[$driver getNet] getITerms] {
          if {[$load isInputSignal] && ![dict exists $hidden [$load getInst]]} { set inside 0 }
        }
        if {$inside} {
          dict set hidden $cell $through
          set grown 1
        }
      }
    }
  }
}
set untested {}
dict for {inst through} $hidden {
  set pins [lmap iterm [$inst getITerms] {
    expr {[[$iterm getMTerm] getSigType] in {POWER GROUND} ? [continue] : [[$iterm getMTerm] getName]}
  }]
  set flop [expr {$through eq [$inst getName]}]
  set reason [expr {$flop ? "spare flop in use, on no chain" : "observed only through $through"}]
  lappend untested [list $through [expr {!$flop}] [$inst getName] \
    "UNTESTED  [$inst getName]: [join [lsort $pins]] stuck-at 0 and 1 not scan-tested ($reason)"]
}
foreach entry [lsort -index 0 [lsort -integer -index 1 [lsort -index 2 $untested]]] {
  say [lindex $entry 3]
}
finish
