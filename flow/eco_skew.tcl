# ============================================================================
# eco_skew.tcl   useful skew on the routed database, sourced by eco.tcl
# ============================================================================

# A register whose data input misses setup while the paths that it launches
# have slack gets a chain of delay cells between its clock pin and its leaf
# net, so that it captures later. Of the chains below, the shortest that
# brings its D to ECO_SKEW_TARGET is taken, or else the one that leaves the
# smaller of its two slacks largest; the paths that it launches keep
# ECO_SKEW_MARGIN, and a register that no chain helps keeps its clock.
#
# The sign-off command holds the registers at ports within 300 ps of their
# clock's mean arrival at every corner, and the shift mode times scan_enable
# into every scan register, so each register is taken as one at a port: its
# clock, moved earlier or delayed, stays within ECO_SKEW_LATE of the mean
# at every corner (the change at the slow corner is counted at each).
#
# The delays are those that each chain added in front of the clock pin of
# in_ready's register on run V3r's routed database at the slow corner, with
# sign-off's extraction and the new nets unloaded. Each figure is measured
# again after the insertion and printed. Every register's hold, and the
# scan input's in shift, is repaired after this step by the stage's hold
# repair.
set eco_skew_chains {
  {sg13g2_dlygate4sd1_1}                                             0.19
  {sg13g2_dlygate4sd2_1}                                             0.26
  {sg13g2_dlygate4sd3_1}                                             0.53
  {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1}                        0.79
  {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}   0.98
}

proc eco_skew_slack { paths } {
  if { [llength $paths] == 0 } {
    return 1e3
  }
  return [expr { [[lindex $paths 0] slack] * 1e9 }]
}

proc eco_skew_d { pin } {
  eco_skew_slack [sta::find_timing_paths -path_delay max -to $pin \
    -group_path_count 1 -endpoint_path_count 1]
}

proc eco_skew_q { pin } {
  eco_skew_slack [sta::find_timing_paths -path_delay max -from $pin \
    -group_path_count 1 -endpoint_path_count 1]
}

# Room of each register's clock pin, at the corner where it is least,
# before it leaves the window of ECO_SKEW_LATE about its clock's mean
# arrival: a dict from the register's name to {early late} in ns. The
# latencies and means are those of the constraints' port budgets
# (at_mean_arrival), for every clock.
proc eco_skew_room { late } {
  if { ![namespace exists ::clock_arrival] } {
    source /opt/signoff/sdc.tcl
  }
  set room {}
  foreach clock [sta::all_clocks] {
    if { [$clock is_virtual] } {
      continue
    }
    lassign [::clock_arrival::measure [sta::get_name $clock]] name pins means
    if { [dict size $means] == 0 } {
      utl::error FLW 1046 "No propagated latencies for clock $name"
    }
    dict for {pin corners} $pins {
      set early 1e3
      set later 1e3
      dict for {corner time} $corners {
        set offset [expr { ($time - [dict get $means $corner]) * 1e9 }]
        set early [expr { min($early, $late + $offset) }]
        set later [expr { min($later, $late - $offset) }]
      }
      set key [[sta::sta_to_db_inst [$pin instance]] getName]
      if { [dict exists $room $key] } {
        lassign [dict get $room $key] other_early other_later
        set early [expr { min($early, $other_early) }]
        set later [expr { min($later, $other_later) }]
      }
      dict set room $key [list $early $later]
    }
  }
  return $room
}

# Clock arrival at a pin, rising edge, the largest over the corners (ns)
proc eco_skew_arrival { pin } {
  set vertex [lindex [$pin vertices] 0]
  set latest -1e3
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
    dict for {corner time} $corners {
      set latest [expr { max($latest, $time * 1e9) }]
    }
  }
  return $latest
}

# A register that launches a setup miss while its D has slack takes its
# clock from the input of its leaf buffer, one buffer earlier, where that
# keeps its D at ECO_SKEW_MARGIN and its clock inside the window
proc eco_skew_advance { margin late } {
  set block [ord::get_db_block]
  set room [eco_skew_room $late]

  set starts {}
  foreach path [sta::find_timing_paths -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0] {
    if { [get_property [$path pin] lib_pin_name] ne "D" } {
      continue
    }
    set start [get_property $path startpoint]
    if { [$start is_top_level_port] } {
      continue
    }
    set clock_pin [[$start instance] find_pin CLK]
    if { $clock_pin eq "NULL" || $clock_pin eq "" } {
      continue
    }
    dict set starts [get_full_name $clock_pin] $clock_pin
  }

  set moved 0
  dict for {name clock_pin} $starts {
    set sta_inst [$clock_pin instance]
    set inst [sta::sta_to_db_inst $sta_inst]
    set flop [$inst getName]
    set d_pin [$sta_inst find_pin D]
    if { $d_pin eq "NULL" || $d_pin eq "" || ![dict exists $room $flop] } {
      continue
    }
    set iterm [$inst findITerm CLK]
    set leaf [$iterm getNet]
    set driver [$leaf getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    set buffer [$driver getInst]
    if { ![[$buffer getMaster] isSequential] && [llength [[$buffer getMaster] getMTerms]] == 4 } {
      set input [$buffer findITerm A]
    } else {
      continue
    }
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      continue
    }
    set buffer_pin [get_pins "[$buffer getName]/A"]
    set gain [expr { [eco_skew_arrival $clock_pin] - [eco_skew_arrival $buffer_pin] }]
    set d [eco_skew_d $d_pin]
    set early [lindex [dict get $room $flop] 0]
    if { $gain <= 0 || $d - $gain < $margin || $gain > $early } {
      continue
    }
    set q [eco_skew_q $clock_pin]
    $iterm disconnect
    $iterm connect [$input getNet]
    incr moved
    utl::info FLW 1048 [format "Advance %-60s from %-20s by %6.3f: D %7.3f to %7.3f, launched %7.3f to %7.3f" \
      $flop [$leaf getName] $gain $d [eco_skew_d $d_pin] $q [eco_skew_q $clock_pin]]
  }
  utl::info FLW 1049 "$moved of [dict size $starts] registers that launch setup misses take an earlier clock"
}

proc eco_skew { margin target late } {
  global eco_skew_chains
  set block [ord::get_db_block]
  set db [ord::get_db]
  set room [eco_skew_room $late]

  # Registers whose D misses setup
  set flops {}
  foreach path [sta::find_timing_paths -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set pin [$path pin]
    if { [get_property $pin lib_pin_name] ne "D" } {
      continue
    }
    set sta_inst [$pin instance]
    set clock_pin [$sta_inst find_pin CLK]
    if { $clock_pin eq "NULL" || $clock_pin eq "" } {
      continue
    }
    lappend flops [list [[sta::sta_to_db_inst $sta_inst] getName] $pin $clock_pin]
  }

  set chosen {}
  set held 0
  foreach entry $flops {
    lassign $entry flop d_pin clock_pin
    set d [eco_skew_d $d_pin]
    set q [eco_skew_q $clock_pin]
    if { ![dict exists $room $flop] } {
      utl::error FLW 1047 "No clock latency for register $flop"
    }
    set space [lindex [dict get $room $flop] 1]
    # The shortest chain that brings D to ECO_SKEW_TARGET, or else the one
    # that leaves the smaller of the two slacks largest
    set best {}
    set best_delay 0
    set best_value [expr { min($d, $q - $margin) }]
    set limited 0
    foreach {cells delay} $eco_skew_chains {
      if { $q - $delay < $margin } {
        continue
      }
      if { $delay > $space } {
        set limited 1
        continue
      }
      if { $d + $delay >= $target } {
        set best $cells
        set best_delay $delay
        break
      }
      set value [expr { min($d + $delay, $q - $delay - $margin) }]
      if { $value > $best_value } {
        set best $cells
        set best_delay $delay
        set best_value $value
      }
    }
    if { $limited && $d + $best_delay < $target } {
      incr held
    }
    if { [llength $best] } {
      lappend chosen [list $flop $best $d $q $d_pin $clock_pin $space]
    }
  }

  set count 0
  foreach entry $chosen {
    lassign $entry flop cells
    set inst [$block findInst $flop]
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    lassign [$inst getLocation] x y
    foreach cell $cells {
      set name skew_$count
      incr count
      set delay [odb::dbInst_create $block [$db findMaster $cell] $name]
      set out [odb::dbNet_create $block ${name}_clk]
      $iterm disconnect
      $iterm connect $out
      [$delay findITerm A] connect $net
      [$delay findITerm X] connect $out
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      set net $out
    }
  }
  foreach entry $chosen {
    lassign $entry flop cells d q d_pin clock_pin space
    utl::info FLW 1040 [format "Skew %-60s %-70s D %7.3f to %7.3f, launched %7.3f to %7.3f, room %6.3f" \
      $flop [join $cells +] $d [eco_skew_d $d_pin] $q [eco_skew_q $clock_pin] $space]
  }
  utl::info FLW 1041 "[llength $chosen] of [llength $flops] registers that miss setup skewed, $count delay cells;\
    $held held short of the target by the room before the clock's mean arrival"
}
