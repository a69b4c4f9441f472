# SLVT share check
# Usage: CHECK_ODB=build/saat_slice/9_final.odb [SLVT_CAP_PCT=32] openroad -exit -no_splash scripts/check_slvt.tcl

proc fail {message} {
  puts "check_slvt: $message"
  puts "CHECK_SLVT: FAIL"
  exit 1
}

if {![info exists ::env(CHECK_ODB)] || $::env(CHECK_ODB) eq ""} {
  fail "no database given in CHECK_ODB"
}
set odb_file $::env(CHECK_ODB)
set cap_pct 32.0
if {[info exists ::env(SLVT_CAP_PCT)] && $::env(SLVT_CAP_PCT) ne ""} {
  set cap_pct $::env(SLVT_CAP_PCT)
}
if {![string is double -strict $cap_pct]} {
  fail "SLVT_CAP_PCT is not a number: $cap_pct"
}
if {![file exists $odb_file]} {
  fail "missing $odb_file"
}

puts "check_slvt: reading $odb_file"
if {[catch {read_db $odb_file} message]} {
  fail "cannot read $odb_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  fail "no block in $odb_file"
}

# Count cells with a function
# Macros, taps, fill, decaps, endcaps and antenna diodes have no logic and
# switch nothing. They are left out of both counts, because the thousands of
# fill cells of a routed block would otherwise dilute the share.
set cells 0
set slvt 0
set skipped {}
set slvt_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || [$master isPad] || [string match ENDCAP* $type]
      || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL COVER RING}} {
    dict incr skipped $type
    continue
  }
  incr cells
  set name [$master getName]
  if {[string match *_SL $name]} {
    incr slvt
    dict incr slvt_masters $name
  }
}
puts "check_slvt: $cells cells counted"
foreach {type count} $skipped {
  puts "check_slvt: $count of type $type left out"
}
if {$cells == 0} {
  fail "no standard cells in $odb_file"
}

# List the most used SLVT masters
set ranked [lsort -stride 2 -index 1 -integer -decreasing $slvt_masters]
foreach {name count} [lrange $ranked 0 19] {
  puts [format "check_slvt:   %-28s %8d" $name $count]
}
if {[dict size $slvt_masters] > 10} {
  puts "check_slvt:   and [expr {[dict size $slvt_masters] - 10}] more SLVT masters"
}

set share [expr {100.0 * $slvt / $cells}]
puts [format "check_slvt: SLVT %d of %d cells, %.2f%% (limit %.1f%%)" $slvt $cells $share $cap_pct]
if {$share > $cap_pct} {
  puts "CHECK_SLVT: FAIL"
  exit 1
}
puts "CHECK_SLVT: PASS"
