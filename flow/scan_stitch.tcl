# ============================================================================
# scan_stitch.tcl   eight balanced scan chains, stitched by location
# ============================================================================

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set db [ord::get_db]
set chain_count 8
set stripe_height [expr { 60.0 * $dbu }]

# Inputs that the specification calls asynchronous
set ::async_nets {}
foreach name {rst_core_n bist_enable} {
  lappend ::async_nets [[$block findBTerm $name] getNet]
}

# Clock port that a clock pin traces back to, through buffers and gates
proc clock_source { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if { $input eq "NULL" } {
      set input [$inst findITerm A]
    }
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    return "NULL"
  }
  return [$iterm getNet]
}

# Scan flops by clock, in serpentine order along horizontal stripes
set domains {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [clock_source [pin_net $inst CLK]]
  if { $clock eq "" } {
    utl::error FLW 950 "Scan flop [$inst getName] has no clock port"
  }
  lassign [$inst getLocation] x y
  set stripe [expr { int($y / $stripe_height) }]
  set along [expr { $stripe % 2 ? -$x : $x }]
  dict lappend domains $clock [list $stripe $along $inst]
}
# clk_core comes last, so that every chain ends on a clk_core flop: scan_out
# is timed against clk_core, and a chain that ended on an HCLK flop would
# carry HCLK into clk_core at the port in the functional modes
set clocks [lsort [dict keys $domains]]
set clocks [concat [lsearch -all -inline -not -exact $clocks clk_core] \
  [lsearch -all -inline -exact $clocks clk_core]]
set ordered {}
foreach clock $clocks {
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains $clock]]] {
    dict lappend ordered $clock [list $clock [lindex $entry 2]]
  }
}

# A chain may not end on the first stage of a synchronizer, whose output
# must feed nothing but the second stage
proc may_end_chain { clock inst } {
  set d_net [pin_net $inst D]
  if { [lsearch $::async_nets $d_net] >= 0 || [lsearch $::async_nets [pin_net $inst RESET_B]] >= 0 } {
    return 0
  }
  if { $d_net eq "NULL" } {
    return 1
  }
  set driver [$d_net getFirstOutput]
  if { $driver eq "NULL" } {
    return 1
  }
  set source [$driver getInst]
  if { [string match sg13g2_sdf* [[$source getMaster] getName]] } {
    return [expr { [clock_source [pin_net $source CLK]] eq $clock }]
  }
  return 1
}

proc new_net { name } {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc new_cell { master_name name near } {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
  return $inst
}

proc q_net { inst } {
  set q [$inst findITerm Q]
  if { [$q getNet] eq "NULL" } {
    $q connect [new_net "[$inst getName]_scan_q"]
  }
  return [$q getNet]
}

# Chains
# Each chain takes an even share of each clock's flops, in the clock order
# above, and the chains' lengths differ by one flop at most
set total 0
dict for {clock entries} $ordered {
  incr total [llength $entries]
}
set taken [dict map {clock entries} $ordered { expr 0 }]
set lockups 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set length [expr { ($chain + 1) * $total / $chain_count - $chain * $total / $chain_count }]
  set members {}
  foreach clock $clocks {
    set entries [dict get $ordered $clock]
    set count [llength $entries]
    set share [expr { ($chain + 1) * $count / $chain_count - $chain * $count / $chain_count }]
    if { $clock eq [lindex $clocks end] } {
      set share [expr { $length - [llength $members] }]
    }
    set first [dict get $taken $clock]
    lappend members {*}[lrange $entries $first [expr { $first + $share - 1 }]]
    dict set taken $clock [expr { $first + $share }]
  }

  set end [llength $members]
  while { $end > 0 && ![may_end_chain {*}[lindex $members [expr { $end - 1 }]]] } {
    incr end -1
  }
  if { $end == 0 } {
    utl::error FLW 951 "Chain $chain has no flop that may end it"
  }
  set members [concat [lreplace $members [expr { $end - 1 }] [expr { $end - 1 }]] \
    [list [lindex $members [expr { $end - 1 }]]]]

  set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_clock ""
  set previous_inst ""
  foreach member $members {
    lassign $member clock inst

    # Lockup latch where the chain passes to the other clock. It is open while
    # the launching clock is low, so the capturing flop sees the old bit.
    if { $previous_clock ne "" && $clock ne $previous_clock } {
      set latch [new_cell sg13g2_dllrq_1 "scan_lockup_$lockups" $previous_inst]
      set tie [new_cell sg13g2_tiehi "scan_lockup_tie_$lockups" $previous_inst]
      set tie_net [new_net "scan_lockup_tie_${lockups}_high"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [pin_net $previous_inst CLK]
      [$latch findITerm D] connect $previous_net
      set previous_net [new_net "scan_lockup_${lockups}_q"]
      [$latch findITerm Q] connect $previous_net
      incr lockups
    }

    [$inst findITerm SCD] connect $previous_net
    set previous_net [q_net $inst]
    set previous_clock $clock
    set previous_inst $inst
  }

  # The chain's last flop drives scan_out in place of the RTL's tie
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  $port disconnect
  $port connect $previous_net
  if { $old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 } {
    set sinks 0
    foreach iterm [$old_net getITerms] {
      if { [$iterm isInputSignal] } {
        incr sinks
      }
    }
    if { $sinks == 0 } {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
  utl::info FLW 952 "Scan chain $chain: [llength $members] flops"
}
utl::info FLW 953 "$total scan flops in $chain_count chains, $lockups lockup latches"
