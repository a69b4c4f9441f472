# Scan chain faults
# Usage: BASE_ODB=... CHAIN_REPORT=... FAULT=name OUT_ODB=... openroad -exit -no_splash tests/scan/scan_faults.tcl
# Writes a copy of a stitched database with one fault for scripts/check_scan.tcl.

read_db $::env(BASE_ODB)
set block [ord::get_db_block]
set fault $::env(FAULT)

# Read the first and last flop of every chain
set first {}
set last {}
set in [open $::env(CHAIN_REPORT) r]
foreach line [split [read $in] "\n"] {
  if {[regexp {^([0-9]+)\s+\S+\s+[0-9]+\s+[0-9]+\s+\S+\s+(\S+)\s+(\S+)} $line -> chain head tail]} {
    dict set first $chain [$block findInst $head]
    dict set last $chain [$block findInst $tail]
  }
}
close $in

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# Follow a flop's QN through buffers to the next scan input
proc next_flop {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $load
      }
      if {[is_buffer $load]} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  error "no scan input after [$inst getName]"
}

proc flop_at {chain position} {
  set inst [dict get $::first $chain]
  for {set i 0} {$i < $position} {incr i} {
    set inst [next_flop $inst]
  }
  return $inst
}

proc qn_net {inst} {
  [$inst findITerm QN] getNet
}

# Move a pin to another net
# Spare tie nets are don't-touch, which blocks any change of their pins, so
# the hold is lifted on both nets first.
proc connect_to {term net} {
  foreach held [list [$term getNet] $net] {
    if {$held ne "NULL"} {
      $held setDoNotTouch 0
    }
  }
  $term disconnect
  $term connect $net
}

proc spare_flop {} {
  foreach inst [$::block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no spare flop in $::env(BASE_ODB)"
}

proc first_inst {pattern} {
  foreach inst [$::block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      return $inst
    }
  }
  error "no $pattern cell in $::env(BASE_ODB)"
}

puts "scan_faults: $fault"
switch $fault {
  broken {
    # Open the scan input of a flop in the middle of chain 3
    [[flop_at 3 400] findITerm SI] disconnect
  }
  unchained {
    # Take a flop out of chain 3 and tie its scan input to its own output
    set before [flop_at 3 399]
    set flop [next_flop $before]
    set after [next_flop $flop]
    connect_to [$after findITerm SI] [qn_net $before]
    connect_to [$flop findITerm SI] [qn_net $flop]
  }
  mixed_domain {
    # Swap a core flop of chain 0 with a ring flop of chain 12
    set core_before [flop_at 0 399]
    set core [next_flop $core_before]
    set core_after [next_flop $core]
    set ring_before [flop_at 12 199]
    set ring [next_flop $ring_before]
    set ring_after [next_flop $ring]
    connect_to [$core findITerm SI] [qn_net $ring_before]
    connect_to [$ring_after findITerm SI] [qn_net $core]
    connect_to [$ring findITerm SI] [qn_net $core_before]
    connect_to [$core_after findITerm SI] [qn_net $ring]
  }
  unbalanced - balanced_move {
    # Move a run of flops from chain 0 into chain 1
    set count [expr {$fault eq "unbalanced" ? 60 : 20}]
    set before [flop_at 0 99]
    set head [next_flop $before]
    set tail $head
    for {set i 1} {$i < $count} {incr i} {
      set tail [next_flop $tail]
    }
    set after [next_flop $tail]
    set other_before [flop_at 1 99]
    set other_after [next_flop $other_before]
    connect_to [$after findITerm SI] [qn_net $before]
    connect_to [$head findITerm SI] [qn_net $other_before]
    connect_to [$other_after findITerm SI] [qn_net $tail]
  }
  sync_end {
    # Move the APB reset synchroniser's first stage to the end of chain 13
    set meta [$block findInst {u_apb_reset.meta$_DFF_P_}]
    set after [next_flop $meta]
    set before [flop_at 13 0]
    while {[next_flop $before] ne $meta} {
      set before [next_flop $before]
    }
    set tail [dict get $last 13]
    connect_to [$after findITerm SI] [qn_net $before]
    connect_to [$meta findITerm SI] [qn_net $tail]
    set term [$block findBTerm {scan_out[13]}]
    while {1} {
      set driver ""
      foreach iterm [[$term getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {[$driver getInst] eq $tail} break
      set term [[$driver getInst] findITerm A]
    }
    connect_to $term [qn_net $meta]
  }
  falling_edge {
    # Clock one flop of chain 5 through an inverter
    set flop [flop_at 5 300]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_L] scan_fault_inverter]
    set clock_net [[$flop findITerm CLK] getNet]
    set inverted [odb::dbNet_create $block scan_fault_clock]
    [$inverter findITerm A] connect $clock_net
    [$inverter findITerm Y] connect $inverted
    connect_to [$flop findITerm CLK] $inverted
  }
  scan_enable {
    # Move one flop's scan enable to a net of its own
    set flop [flop_at 5 300]
    connect_to [$flop findITerm SE] [odb::dbNet_create $block scan_fault_enable]
  }
  spare_logic_d {
    # Move a spare flop's D onto the output net of a NAND gate
    set spare [spare_flop]
    connect_to [$spare findITerm D] [[[first_inst NAND2*] findITerm Y] getNet]
  }
  spare_gated_clock {
    # Clock a spare flop behind a clock gate
    set spare [spare_flop]
    connect_to [$spare findITerm CLK] [[[first_inst ICG*] findITerm GCLK] getNet]
  }
  spare_ring_clock {
    # Clock a spare flop from ring_clk
    set spare [spare_flop]
    connect_to [$spare findITerm CLK] [[$block findBTerm ring_clk] getNet]
  }
  spare_chained {
    # Insert a spare flop into chain 3
    set spare [spare_flop]
    set before [flop_at 3 399]
    set after [next_flop $before]
    set out [odb::dbNet_create $block scan_fault_spare_out]
    connect_to [$spare findITerm SI] [qn_net $before]
    connect_to [$spare findITerm QN] $out
    connect_to [$after findITerm SI] $out
  }
  spare_loaded {
    # Load a spare flop's QN with an inverter
    set spare [spare_flop]
    set load [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_L] scan_fault_load]
    set out [odb::dbNet_create $block scan_fault_spare_out]
    connect_to [$spare findITerm QN] $out
    connect_to [$load findITerm A] $out
  }
  spare_plain_flop {
    # Add a spare flop without scan beside a spare group
    set spare [spare_flop]
    regexp {^(spare_[0-9]+_[0-9]+)_} [$spare getName] -> prefix
    set plain [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] ${prefix}_DFFHQNx1_0]
    connect_to [$plain findITerm CLK] [[$spare findITerm CLK] getNet]
    connect_to [$plain findITerm D] [[$spare findITerm D] getNet]
  }
  default {
    error "unknown fault $fault"
  }
}

write_db $::env(OUT_ODB)
