# Spare faults for the spare check

# Usage: CASE_INPUT=db CASE_OUTPUT=db openroad break_spares.tcl
# Moves one spare gate's input to a logic net, gives another spare gate's
# output a load and releases a third from don't-touch.
source $::env(PLATFORM_DIR)/platform.tcl
foreach lef $::platform_lef {
  read_lef $lef
}
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# Pick three spare NAND2 gates in name order
set gates [lsort [lmap inst [$block getInsts] {
  expr {[string match spare_*_NAND2x1_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
lassign [lmap name [lrange $gates 0 2] {$block findInst $name}] moved loaded released

# Move an input to the net of a logic cell's output
set logic_net ""
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [[$inst getMaster] isSequential]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set logic_net [$iterm getNet]
      break
    }
  }
  if {$logic_net ne ""} break
}
$moved setDoNotTouch 0
set input [$moved findITerm A]
set tie_net [$input getNet]
$tie_net setDoNotTouch 0
$input disconnect
$input connect $logic_net
$moved setDoNotTouch 1
puts "break_spares: [$moved getName]/A on [$logic_net getName]"

# Load an output with the moved gate's second input
$loaded setDoNotTouch 0
set net [odb::dbNet_create $block spare_fault_load]
[$loaded findITerm Y] connect $net
$moved setDoNotTouch 0
[$moved findITerm B] disconnect
[$moved findITerm B] connect $net
$moved setDoNotTouch 1
$loaded setDoNotTouch 1
$tie_net setDoNotTouch 1
puts "break_spares: [$loaded getName]/Y drives [$moved getName]/B"

# Release one gate
$released setDoNotTouch 0
puts "break_spares: [$released getName] not don't-touch"
write_db $::env(CASE_OUTPUT)
