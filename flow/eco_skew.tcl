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

proc eco_skew { margin target } {
  global eco_skew_chains
  set block [ord::get_db_block]
  set db [ord::get_db]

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
  foreach entry $flops {
    lassign $entry flop d_pin clock_pin
    set d [eco_skew_d $d_pin]
    set q [eco_skew_q $clock_pin]
    # The shortest chain that brings D to ECO_SKEW_TARGET, or else the one
    # that leaves the smaller of the two slacks largest
    set best {}
    set best_value [expr { min($d, $q - $margin) }]
    foreach {cells delay} $eco_skew_chains {
      if { $q - $delay < $margin } {
        continue
      }
      if { $d + $delay >= $target } {
        set best $cells
        break
      }
      set value [expr { min($d + $delay, $q - $delay - $margin) }]
      if { $value > $best_value } {
        set best $cells
        set best_value $value
      }
    }
    if { [llength $best] } {
      lappend chosen [list $flop $best $d $q $d_pin $clock_pin]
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
    lassign $entry flop cells d q d_pin clock_pin
    utl::info FLW 1040 [format "Skew %-60s %-70s D %7.3f to %7.3f, launched %7.3f to %7.3f" \
      $flop [join $cells +] $d [eco_skew_d $d_pin] $q [eco_skew_q $clock_pin]]
  }
  utl::info FLW 1041 "[llength $chosen] of [llength $flops] registers that miss setup skewed, $count delay cells"
}
