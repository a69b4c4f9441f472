# Scan flop swap
# scan_replace fails on ASAP7, so each plain flop is rebuilt as its scan twin
# here. SE goes to scan_enable. SI is tied to the flop's own QN until the chains
# are stitched, which keeps every scan input driven without a tie cell per flop
# or a net with thousands of pins.

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set se_port [$block findBTerm scan_enable]
if {$se_port eq "NULL"} {
  fail "scan swap: no scan_enable port"
}
set se_net [$se_port getNet]
if {$se_net eq "NULL"} {
  set se_net [odb::dbNet_create $block scan_enable]
  $se_port connect $se_net
}

# Read the synchroniser scopes from synthesis
set sync_scopes {}
set in [open $::report_dir/sync_scopes.txt r]
foreach line [split [read $in] "\n"] {
  if {[string trim $line] ne ""} { lappend sync_scopes [string trim $line] }
}
close $in

# Swap DFFHQNx<n> for SDFHx<n> of the same Vt
set swapped 0
set sync_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    fail "scan swap: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    if {[dict get $nets $pin] ne "NULL"} {
      [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan_inst findITerm SE] connect $se_net
  set qn_net [dict get $nets QN]
  if {$qn_net eq "NULL"} {
    set qn_net [odb::dbNet_create $block ${name}_qn]
    [$scan_inst findITerm QN] connect $qn_net
  }
  [$scan_inst findITerm SI] connect $qn_net
  incr swapped
  set plain_name [string map {\\ {}} $name]
  foreach scope $sync_scopes {
    if {[string first "$scope." $plain_name] == 0} {
      lappend sync_flops $name
      break
    }
  }
}

# Keep the synchroniser list for stitching
set out [open $::report_dir/sync_flops.txt w]
puts $out [join [lsort $sync_flops] "\n"]
close $out

# Fail on any flop left without a scan twin
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    puts "scan swap: [$inst getName] ([$master getName]) has no scan twin"
    incr plain
  }
}
if {$plain} {
  fail "scan swap: $plain flops left without scan"
}
puts "scan swap: $swapped flops swapped, [llength $sync_flops] of them in synchronisers"
