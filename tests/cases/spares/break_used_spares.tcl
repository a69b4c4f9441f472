# Spare faults for the ECO checks

# Usage: CASE_INPUT=db CASE_OUTPUT=db CASE_USED=used.txt CASE_FAULT=floating_input|loaded_flop openroad break_used_spares.tcl
# floating_input opens the first tied input of a used spare, as a patch that
# cut every tie of a joined spare would. loaded_flop gives the QN of the first
# unused spare flop a new inverter as its load.
source $::env(PLATFORM_DIR)/platform.tcl
foreach lef $::platform_lef {
  read_lef $lef
}
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# Read the used list
set used {}
set in [open $::env(CASE_USED) r]
foreach line [split [read $in] "\n"] {
  if {[regexp {^\s*(spare_\S+)\s} $line -> name]} {
    lappend used $name
  }
}
close $in
puts "break_used_spares: [llength $used] used spares in $::env(CASE_USED)"

switch $::env(CASE_FAULT) {
  floating_input {
    # Open a used spare's input that is still on its tie net
    set opened ""
    foreach name $used {
      set inst [$block findInst $name]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [string match spare_*_tie_* [$net getName]]} {
          set opened $iterm
          break
        }
      }
      if {$opened ne ""} break
    }
    if {$opened eq ""} {
      error "no used spare in $::env(CASE_USED) has a tied input"
    }
    set inst [$opened getInst]
    set net [$opened getNet]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $opened disconnect
    $net setDoNotTouch 1
    $inst setDoNotTouch $held
    puts "break_used_spares: [$inst getName]/[[$opened getMTerm] getName] opened"
  }
  loaded_flop {
    # Load the QN of an unused spare flop
    set flop ""
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[string match spare_*_SDFHx1_* $name] && $name ni $used} {
        set flop $inst
        break
      }
    }
    if {$flop eq ""} {
      error "no unused spare flop in $::env(CASE_INPUT)"
    }
    set load [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_L] case_spare_load]
    set net [odb::dbNet_create $block case_spare_qn]
    [$flop findITerm QN] connect $net
    [$load findITerm A] connect $net
    puts "break_used_spares: [$flop getName]/QN drives case_spare_load/A"
  }
  default {
    error "unknown fault $::env(CASE_FAULT)"
  }
}
write_db $::env(CASE_OUTPUT)
puts "break_used_spares: wrote $::env(CASE_OUTPUT)"
