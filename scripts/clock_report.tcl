# Clock insertion and skew report

proc fail {message} {
  puts "clock_report: $message"
  puts "CLOCK_REPORT: FAIL"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return [string trim $::env($name)]
}

proc need_file {file} {
  if {![file isfile $file]} {
    fail "missing $file"
  }
}

# Check the inputs
# The corner (ss or ff) names its Liberty set and must match the SPEF.
set platform_file [file join [setting PLATFORM_DIR] platform.tcl]
set odb_file [setting CLOCK_ODB]
set spef_file [setting CLOCK_SPEF]
set corner [string tolower [setting CLOCK_CORNER]]
set sdc_files [setting FUNC_SDC]
if {$corner ni {ss ff}} {
  fail "CLOCK_CORNER must be ss or ff, not '$corner'"
}
need_file $platform_file
need_file $odb_file
need_file $spef_file
foreach file $sdc_files {
  need_file $file
}
source $platform_file
foreach file [concat $::platform_lef $::platform_lib([string toupper $corner])] {
  need_file $file
}

# Read the corner's libraries and the layout
# STA-1212 flags timing groups on output pins in the kit's Liberty, which are ignored.
suppress_message STA 1212
puts "clock_report: reading the [string toupper $corner] libraries"
foreach lef $::platform_lef {
  read_lef $lef
}
foreach lib $::platform_lib([string toupper $corner]) {
  read_liberty $lib
}
puts "clock_report: reading $odb_file"
if {[catch {read_db $odb_file} message]} {
  fail "cannot read $odb_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $odb_file"
}

# Read the parasitics
# A SPEF of another layout names nets that this one lacks. A driver without
# parasitics is allowed only when nothing loads it, such as the dummy loads
# of the clock tree and unused macro outputs.
puts "clock_report: reading $spef_file"
utl::redirectStringBegin
set read_failed [catch {read_spef $spef_file} message]
set spef_log [utl::redirectStringEnd]
if {$read_failed} {
  fail "cannot read $spef_file: $message"
}
set unknown [regexp -all -line {^\[WARNING STA-[0-9]+\] .* not found\.$} $spef_log]
if {$unknown} {
  fail "$spef_file names $unknown nets or pins that $odb_file lacks"
}
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set loaded {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set slash [string last / $name]
  if {$slash < 0} {
    set net [[$block findBTerm $name] getNet]
  } else {
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
  }
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend loaded $name
  }
}
if {[llength $loaded]} {
  puts "clock_report: no parasitics on [join [lrange $loaded 0 9] {, }]"
  fail "$spef_file leaves [llength $loaded] loaded drivers of $odb_file without parasitics"
}

# Read the functional constraints on the built tree
# Port budgets in the SDC refer to the propagated arrival once the tree is built.
set ::clock_tree_built 1
foreach file $sdc_files {
  puts "clock_report: reading $file"
  if {[catch {read_sdc $file} message]} {
    fail "$file: $message"
  }
}
set_propagated_clock [all_clocks]

# Time the design so that clock arrivals exist
sta::worst_slack_cmd max

# Find the clock sinks
# A sink is the clock pin of a flop or of a macro. A clock gate's pin is
# left out, because the gate drives the tree on to its own sinks.
proc drives_clock {vertex} {
  set edges [$vertex out_edge_iterator]
  set drives_clock 0
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} continue
    if {[sta::is_clock [$edge to_pin]]} {
      set drives_clock 1
    }
  }
  $edges finish
  return $drives_clock
}

# Rising-edge arrival of each clock at a pin, in ps
# The arrival is taken midway between the earliest and the latest, which
# removes the OCV derates as the port budgets of the SDC do.
proc arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} continue
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
      if {[dict exists $found $clock $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $clock $side]]
      }
      dict set found $clock $side $time
    }
    $paths finish
  }
  set times {}
  dict for {clock sides} $found {
    if {[dict size $sides] == 2} {
      dict set times $clock [expr {([dict get $sides min] + [dict get $sides max]) / 2}]
    }
  }
  return $times
}

# Sort the clock pins into registers, spare flops and macros
set sinks {}
set macro_pins 0
set unclocked {}
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
  if {$kind eq "register" && [drives_clock [lindex [$pin vertices] 0]]} continue
  if {[string match spare_* [$inst getName]]} {
    set kind spare
  }
  if {$kind eq "macro"} {
    incr macro_pins
  }
  set times [arrivals $pin]
  if {![dict size $times]} {
    lappend unclocked [sta::get_full_name $pin]
    continue
  }
  dict for {clock time} $times {
    dict lappend sinks $clock,$kind $time
  }
}
puts "clock_report: [llength [sta::all_registers -clock_pins]] clock pins, $macro_pins of them on macros"
foreach name [lrange $unclocked 0 9] {
  puts "clock_report: no clock reaches $name"
}

# Report each clock's insertion delay and skew
set lines [list [format "%-9s %-6s %-9s %6s %8s %8s %8s %8s" clock corner sinks count min_ps mean_ps max_ps skew_ps]]
set failed {}
if {[llength $unclocked]} {
  lappend failed "[llength $unclocked] clock pins are reached by no clock"
}
foreach clock {clk ring_clk apb_clk} {
  if {[sta::find_clock $clock] eq "NULL"} {
    lappend failed "$clock is not defined"
    continue
  }
  # Add the arrival at the first cell behind the port
  # The SDC drives every input port through a buffer, whose delay shows
  # at the port net's loads and is part of every figure below it.
  foreach source [[sta::find_clock $clock] sources] {
    set net [[$block findBTerm [sta::get_full_name $source]] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[dict exists [arrivals $pin] $clock]} {
        dict lappend sinks $clock,port [dict get [arrivals $pin] $clock]
      }
    }
  }
  set total 0
  foreach kind {port register spare macro} {
    if {![dict exists $sinks $clock,$kind]} {
      lappend lines [format "%-9s %-6s %-9s %6d %8s %8s %8s %8s" $clock $corner $kind 0 - - - -]
      continue
    }
    set times [dict get $sinks $clock,$kind]
    set count [llength $times]
    if {$kind ne "port"} {
      incr total $count
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
    lappend lines [format "%-9s %-6s %-9s %6d %8.1f %8.1f %8.1f %8.1f" \
      $clock $corner $kind $count $low $mean $high [expr {$high - $low}]]
  }
  if {!$total} {
    lappend failed "$clock reaches no sink"
  }
}
foreach line $lines {
  puts "clock_report: $line"
}

# Write the table
if {[info exists ::env(CLOCK_REPORT)] && $::env(CLOCK_REPORT) ne ""} {
  set out [open $::env(CLOCK_REPORT) w]
  puts $out "# $odb_file, $spef_file"
  foreach line $lines {
    puts $out $line
  }
  close $out
  puts "clock_report: wrote $::env(CLOCK_REPORT)"
}

if {[llength $failed]} {
  fail [join $failed "; "]
}
puts "CLOCK_REPORT: PASS"
