# Clock of the ECO's flag flop and the register bridge
# Usage: CHECK_ODB=... CHECK_USED=... CHECK_REPORT=... openroad -exit scripts/check_clock_sinks.tcl
# Each register's clock pin is traced back through the tree to its port. The
# flag flop and every bridge register must reach clk through buffers and
# inverters alone, so they hang on the ungated clk tree and no sink moved.

set lines {}
set failures 0
proc say {line} {
  puts $line
  lappend ::lines $line
}
proc check {name ok detail} {
  say "[expr {$ok ? "PASS" : "FAIL"}]  $name: $detail"
  if {!$ok} { incr ::failures }
}
proc finish {} {
  say [expr {$::failures ? "CHECK_CLOCK_SINKS: FAIL" : "CHECK_CLOCK_SINKS: PASS"}]
  set out [open $::env(CHECK_REPORT) w]
  puts $out [join $::lines \n]
  close $out
  exit [expr {$::failures ? 1 : 0}]
}

foreach file [list $::env(CHECK_ODB) $::env(CHECK_USED)] {
  if {![file exists $file]} {
    check inputs 0 "missing $file"
    finish
  }
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Trace a clock pin to its port
# Returns the port name and the masters passed, or an empty port when a cell
# other than a buffer or inverter (a clock gate) stands in the way.
proc trace_clock {iterm} {
  set masters {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [list [[lindex $bterms 0] getName] $masters [$iterm getNet]]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} { return [list "" $masters ""] }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|CKBUF|HB)} $master]} {
      lappend masters $master
      return [list "" $masters ""]
    }
    lappend masters $master
    set input ""
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal]} { set input $term }
    }
    if {$input eq ""} { return [list "" $masters ""] }
    set net [$input getNet]
  }
  return [list "" $masters ""]
}

# Read the flag flop from the used list
set flops {}
set in [open $::env(CHECK_USED) r]
while {[gets $in line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 3 && [string match SDFH* [lindex $words 1]]} {
    lappend flops [lindex $words 0]
  }
}
close $in
check flag_flop [expr {[llength $flops] == 1}] "[llength $flops] spare flops in use: [join $flops {, }]"

# Collect the bridge registers
set registers {}
foreach inst [$block getInsts] {
  if {[string match u_bridge.* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend registers $inst
  }
}
check bridge_registers [expr {[llength $registers] > 0}] "[llength $registers] registers of u_bridge"

# Trace each one
set bad {}
set leaves {}
foreach inst [concat [lmap name $flops {$block findInst $name}] $registers] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    lappend bad "[$inst getName] has no CLK"
    continue
  }
  lassign [trace_clock $clock] port masters leaf
  if {$port ne "clk"} {
    lappend bad "[$inst getName] reaches '$port' through [join $masters { }]"
    continue
  }
  dict set leaves [[$clock getNet] getName] 1
  if {[lsearch -exact $flops [$inst getName]] >= 0} {
    say "flag flop [$inst getName]: leaf [[$clock getNet] getName], [llength $masters] buffers to clk ([join $masters { }])"
  }
}
check ungated_clk [expr {[llength $bad] == 0}] \
  "[expr {[llength $registers] + [llength $flops] - [llength $bad]}] registers reach clk through buffers alone, on [dict size $leaves] leaf nets[expr {[llength $bad] ? ", first fault: [lindex $bad 0]" : ""}]"
finish
