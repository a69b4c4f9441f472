# Synthesis
yosys -import

set top $::env(TOP)
set out_dir $::env(RUN_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
source $::env(PLATFORM_DIR)/platform.tcl

set cell_libs {}
foreach lib $::platform_lib(SS) {
  if {[string match *asap7sc7p5t_* [file tail $lib]]} { lappend cell_libs $lib }
}
set seq_libs [lsearch -all -inline $cell_libs *_SEQ_*]
set dont_use_args {}
foreach pattern $::platform_dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Read cells and macros as black boxes
foreach lib $::platform_lib(SS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL
read_slang --threads 4 --keep-hierarchy -D SYNTHESIS --top $top {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# List synchroniser scopes for the scan script
# Their flops are swapped to scan flops too, but must never end a chain.
set scopes {}
foreach module [split [tee -q -s result.string ls] "\n"] {
  if {[regexp "^\\s*\\\\?(sync_cell|reset_sync)\\$$top\\.(\\S+)" $module -> kind scope]} {
    lappend scopes $scope
  }
}
set out [open $report_dir/sync_scopes.txt w]
puts $out [join [lsort -unique $scopes] "\n"]
close $out

# Elaborate flat
# The wrappers' kit cells (ICG, DFF) are black boxes, so flattening keeps them.
# Adders use a Kogge-Stone carry network for the core period.
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -flatten -noabc -extra-map $adder_map -run :fine

# Remove assertions and prints before mapping
chformal -remove
delete {t:$print}

# Finish generic optimisation
synth -top $top -noabc -extra-map $adder_map -run fine:check
opt -purge

# Keep register names for equivalence
# Each flop takes the name of the wire it drives before its cell type changes.
splitnets
yosys rename -wire {t:$_*DFF*}
opt_clean

# Map flops
# Adders are left to ABC with no adder map, because FAx1 and HAxp5 are slow at SS.
set seq_args {}
foreach lib $seq_libs { lappend seq_args -liberty $lib }
dfflibmap {*}$seq_args {*}$dont_use_args
opt
setundef -zero

# Map logic for delay at the core period
# Yosys's own liberty script with -D maps with &nf for the delay target and then
# buffers and resizes. The deeper speed script took three times as long for no
# gain after placement.
set abc_args {}
foreach lib $cell_libs { lappend abc_args -liberty $lib }
abc {*}$abc_args {*}$dont_use_args -D $::env(ABC_CLOCK_PS)

# Tie constants and buffer feed-throughs
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::platform_tie_high -locell {*}$::platform_tie_low
insbuf -buf {*}$::platform_buffer
opt_clean -purge

# Report cells and area
tee -q -o $report_dir/synth_check.txt check -mapped
set stat_args {}
foreach lib $::platform_lib(SS) { lappend stat_args -liberty $lib }
tee -q -o $report_dir/synth_stat.txt stat {*}$stat_args
tee -q -o $report_dir/synth_stat.json stat -json {*}$stat_args

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
