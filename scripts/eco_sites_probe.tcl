# Count the cells of a routed layout whose M2 the ECO site check flags
# Each cell with M2 of its own (flops, clock gates) is judged by
# eco_m2_crossed of flow/eco_sites.tcl against the wiring of every other
# net, as an ECO would judge a new cell standing there. A layout that passes
# sign-off routing should give none; a cell that is flagged is named.
# Use: DB=path/to/9_final.odb [FOCUS=glob] openroad -no_init -exit scripts/eco_sites_probe.tcl
proc fail {message} {
  puts stderr "eco sites probe: $message"
  exit 1
}
source [file join [file dirname [info script]] .. flow eco_sites.tcl]
if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
  fail "no database given in DB"
}
read_db $::env(DB)
set focus [expr {[info exists ::env(FOCUS)] ? $::env(FOCUS) : ""}]
set block [ord::get_db_block]
eco_held_wiring $block {}
set all $::eco_m2
set flagged 0
set judged 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![llength [eco_master_m2 $master]]} continue
  if {$focus ne "" && ![string match $focus [$inst getName]]} continue
  incr judged
  set own {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set own [[$iterm getNet] getName] 1 }
  }
  set box [$inst getBBox]
  set ::eco_m2 {}
  foreach track [eco_tracks_near [expr {[$box yMin] - 60}] [expr {[$box yMax] + 60}]] {
    if {![dict exists $all $track]} continue
    dict set ::eco_m2 $track [lmap held [dict get $all $track] {
      if {[dict exists $own [lindex $held 2]]} continue
      set held
    }]
  }
  if {[eco_m2_crossed $inst]} {
    incr flagged
    puts "flagged [$inst getName] [$master getName] at [$inst getLocation] [$inst getOrient]"
  }
}
if {!$judged} {
  fail "no cell with M2 matched"
}
puts "eco sites probe: $flagged of $judged cells with M2 flagged in $::env(DB)"
