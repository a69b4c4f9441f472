# Extra jog on one clock net, a case for the ECO wire check
# Usage: CASE_INPUT=8_eco.odb CASE_OUTPUT=8_eco_bad_jog.odb openroad -exit -no_splash tests/cases/eco/extra_clock_jog.tcl

proc fail {message} {
  puts stderr "extra_clock_jog: $message"
  exit 1
}

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# Pick the first routed net under a non-default rule
set target ""
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
  if {![$net isSpecial] && [$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    set target $net
    break
  }
}
if {$target eq ""} {
  fail "no routed net with a non-default rule in $::env(CASE_INPUT)"
}

# Find where its first path starts
set wire [$target getWire]
set decoder [odb::dbWireDecoder]
$decoder begin $wire
set layer ""
while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
  if {$opcode == $odb::dbWireDecoder_PATH} {
    set layer [$decoder getLayer]
  } elseif {$layer ne "" && $opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
    lassign [$decoder getPoint] x y
    break
  }
}
if {$layer eq ""} {
  fail "no path on [$target getName]"
}

# Append a stub of one pitch from that point
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
if {[$layer getDirection] eq "HORIZONTAL"} {
  $encoder addPoint [expr {$x + [$layer getPitch]}] $y
} else {
  $encoder addPoint $x [expr {$y + [$layer getPitch]}]
}
$encoder end
puts "extra_clock_jog: stub of [$layer getPitch] on [$layer getName] added to [$target getName] at $x $y"
write_db $::env(CASE_OUTPUT)
