# Broken copies of a placed design

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set out $::env(FAULT_DIR)

# Grow the die by 2 um each way
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 2000}] [expr {[$die yMax] + 2000}]]
write_db $out/wrong_outline.odb
puts "make_faults: wrote $out/wrong_outline.odb"
$block setDieArea $die

# Move one ring output one track up
set pin [lindex [[$block findBTerm {ring_out_data[7]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x0 [$box xMin]
set y0 [expr {[$box yMin] + 64}]
set x1 [$box xMax]
set y1 [expr {[$box yMax] + 64}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
write_db $out/ring_pin_moved.odb
puts "make_faults: wrote $out/ring_pin_moved.odb"
