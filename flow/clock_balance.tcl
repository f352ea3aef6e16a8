# ============================================================================
# clock_balance.tcl   balance the clk_core taps and set the macro lead
# ============================================================================

# The trees below each tap, and below each clock gate, are balanced within
# themselves but not one against another: gated registers come 0.3 to
# 0.4 ns after the ungated ones of their tap, gates further from their tap
# come later, and the taps differ by the length of the trunk. Delay buffers
# bring every group of registers to the latest group's latency at the slow
# corner, and the macro branches to that latency less the lead.
# Latencies are compared without the derates, which post_cts.tcl sets again
# with the constraints.

set lead_target       0.88
set balance_tolerance 0.05
set ::delay_cell      sg13g2_buf_2

# A site that drives a single pin (a tap, feeder or gate input) takes the
# longest delay gate that its shortfall covers, by their delays at the slow
# corner into a buffer's input. Their output stage is weak, so a group of
# pins takes sg13g2_buf_2 (0.13 ns) only.
set ::delay_cells {sg13g2_dlygate4sd3_1 0.66 sg13g2_dlygate4sd2_1 0.37 sg13g2_dlygate4sd1_1 0.28}
proc delay_gate { shortfall } {
  foreach {cell delay} $::delay_cells {
    if { $shortfall >= $delay } {
      return $cell
    }
  }
  return $::delay_cell
}

# ----------------------------------------------------------------------------
# Latencies
# ----------------------------------------------------------------------------

# Late rising arrival at a clock pin, in ns, at the slow corner. Arrivals
# are brought up to date by a slack query after each change.
proc clock_latency { iterm } {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr { [$path arrival] * 1e9 }]
}

# Clock pins of registers and macros below a net, through buffers but not
# through clock gates; the gates are returned apart
proc clock_leaves { net } {
  set registers {}
  set gates {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set gated [$inst findITerm GCLK]
    set output [$inst findITerm X]
    if { $output eq "NULL" } {
      set output [$inst findITerm Y]
    }
    if { $gated ne "NULL" } {
      lappend gates $inst
    } elseif { $output eq "NULL" } {
      lappend registers $iterm
    } elseif { [$output getNet] ne "NULL" } {
      lassign [clock_leaves [$output getNet]] below_registers below_gates
      lappend registers {*}$below_registers
      lappend gates {*}$below_gates
    }
  }
  return [list $registers $gates]
}

proc mean_latency { iterms } {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr { $sum + [clock_latency $iterm] }]
  }
  return [expr { $sum / max(1, [llength $iterms]) }]
}

# Points below a tap where delay can be added, each with the registers it
# clocks: a clock gate's input, the input of a subtree without gates, or the
# registers that a net with gates clocks directly, as one group behind one
# buffer (::point_loads holds that group's pins under its first pin). The
# buffer inputs passed on the way down are kept in ::point_above, so that a
# feeder whose points are all early can be delayed once for all of them.
proc delay_points { net { above {} } } {
  set points {}
  set direct {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set gated [$inst findITerm GCLK]
    set output [$inst findITerm X]
    if { $output eq "NULL" } {
      set output [$inst findITerm Y]
    }
    if { $gated ne "NULL" } {
      dict set points $iterm [lindex [clock_leaves [$gated getNet]] 0]
      set ::point_above($iterm) $above
    } elseif { $output eq "NULL" } {
      lappend direct $iterm
    } elseif { [$output getNet] ne "NULL" } {
      lassign [clock_leaves [$output getNet]] registers gates
      if { [llength $gates] } {
        set points [dict merge $points [delay_points [$output getNet] [concat $above [list $iterm]]]]
      } elseif { [llength $registers] } {
        dict set points $iterm $registers
        set ::point_above($iterm) $above
      }
    }
  }
  if { [llength $direct] } {
    dict set points [lindex $direct 0] $direct
    set ::point_loads([lindex $direct 0]) $direct
    set ::point_above([lindex $direct 0]) $above
  }
  return $points
}

proc point_loads { point } {
  if { [info exists ::point_loads($point)] } {
    return $::point_loads($point)
  }
  return [list $point]
}

# One more buffer ahead of load pins, placed at their middle so that the
# wire of the net above keeps its length
proc add_delay { name iterms cell } {
  set pins {}
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lassign [[$iterm getInst] getLocation] x y
    set sx [expr { $sx + $x }]
    set sy [expr { $sy + $y }]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count [llength $iterms]
  insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name -net_name ${name}_out \
    -location [list [expr { $sx / $count / $dbu }] [expr { $sy / $count / $dbu }]]
}

# ----------------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------------

# Every group is brought to the latest group's latency as measured first.
# A buffer at a tap's input delays all of its groups, so it is used while the
# whole tap is early; then each early group gets its own. Each round adds at
# most one buffer at each place, then measures again. The target stays fixed,
# so a group that overshoots by part of a buffer is not chased.
# clk_core's taps are balanced first. HCLK's then go to the later of their
# own latest group and clk_core's, because in shift both ports carry the
# tester clock and the configuration copy on HCLK is captured by its shadow
# on clk_core: an earlier HCLK tree is a hold miss there.
set block [ord::get_db_block]
set added 0
foreach pattern {clock_tap_* clock_hclk_tap_*} {
  set taps {}
  foreach inst [$block getInsts] {
    if { [string match $pattern [$inst getName]] } {
      set points [delay_points [[$inst findITerm X] getNet]]
      if { [dict size $points] } {
        dict set taps $inst $points
      }
    }
  }

  set target ""
  for { set round 0 } { $round < 40 } { incr round } {
    sta::worst_slack -max
    set means {}
    dict for {tap points} $taps {
      dict for {point registers} $points {
        dict set means $point [mean_latency $registers]
      }
    }
    if { $target eq "" } {
      set target [tcl::mathfunc::max {*}[dict values $means]]
      if { [info exists core_target] } {
        set target [expr { max($target, $core_target) }]
      }
      # The registers can be no earlier than the latest macros plus the lead,
      # because a macro branch can only be delayed
      if { $pattern eq "clock_tap_*" } {
        set macro_latest 0.0
        foreach net [$block getNets] {
          if { [string match clock_macro_?_* [$net getName]] } {
            set macro_latency [mean_latency [lindex [clock_leaves $net] 0]]
            if { $macro_latency > $macro_latest } {
              set macro_latest $macro_latency
              set macro_net [$net getName]
            }
          }
        }
        utl::info FLW 989 [format "Latest macro branch %s at %.2f ns, register floor %.2f ns, latest register group %.2f ns" \
          $macro_net $macro_latest [expr { $macro_latest + $lead_target }] $target]
        set target [expr { max($target, $macro_latest + $lead_target) }]
      }
      # The latest groups, which set the target
      foreach point [lrange [lsort -stride 2 -index 1 -real -decreasing $means] 0 15] {
        if { [string match *dbITerm $point] } {
          utl::info FLW 987 [format "%s latest: %.2f ns at %s/%s, %d registers" $pattern \
            [dict get $means $point] [[$point getInst] getName] [[$point getMTerm] getName] \
            [llength [point_loads $point]]]
        }
      }
    }

    set early 0
    dict for {tap points} $taps {
      set latest [tcl::mathfunc::max {*}[lmap point [dict keys $points] { dict get $means $point }]]
      if { $target - $latest > $balance_tolerance } {
        add_delay clock_delay_$added [$tap findITerm A] [delay_gate [expr { $target - $latest }]]
        incr added
        incr early
        continue
      }
      # The latest group below each feeder
      set below {}
      foreach point [dict keys $points] {
        foreach pin $::point_above($point) {
          if { ![dict exists $below $pin] || [dict get $below $pin] < [dict get $means $point] } {
            dict set below $pin [dict get $means $point]
          }
        }
      }
      set delayed {}
      foreach point [dict keys $points] {
        set site ""
        foreach pin $::point_above($point) {
          if { $target - [dict get $below $pin] > $balance_tolerance } {
            set site $pin
            break
          }
        }
        if { $site ne "" } {
          if { $site ni $delayed } {
            lappend delayed $site
            add_delay clock_delay_$added [list $site] [delay_gate [expr { $target - [dict get $below $site] }]]
            incr added
            incr early
          }
          continue
        }
        if { $target - [dict get $means $point] > $balance_tolerance } {
          set loads [point_loads $point]
          set cell $::delay_cell
          if { [llength $loads] == 1 } {
            set cell [delay_gate [expr { $target - [dict get $means $point] }]]
          }
          add_delay clock_delay_$added $loads $cell
          incr added
          incr early
        }
      }
    }
    utl::info FLW 984 [format "Clock balance round %d: %d buffers added" $round $early]
    if { !$early } {
      break
    }
  }
  utl::info FLW 985 [format "%s taps at %.2f ns within %.2f ns after %d delay buffers in %d rounds" \
    $pattern $target $balance_tolerance $added $round]
  if { $pattern eq "clock_tap_*" } {
    set core_target $target
  }
}

# ----------------------------------------------------------------------------
# Macro branch
# ----------------------------------------------------------------------------

# Each macro driver is delayed until its macros are clocked the lead ahead
# of the earliest register that drives or captures their pins, since the
# macro's input hold needs the lead from every one of them
set block [ord::get_db_block]
foreach net [$block getNets] {
  if { ![string match clock_macro_?_* [$net getName]] } {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set macro_pins [lindex [clock_leaves $net] 0]
  set channel {}
  foreach iterm $macro_pins {
    set macro [$iterm getInst]
    foreach pin [$macro getITerms] {
      if { [$pin getNet] in [list NULL $net] || [[$pin getMTerm] getSigType] ni {SIGNAL CLOCK} } {
        continue
      }
      set sta_pin [get_pins "[$macro getName]/[[$pin getMTerm] getName]"]
      if { [$pin isInputSignal] } {
        set found [get_fanin -to $sta_pin -startpoints_only -only_cells -flat]
      } else {
        set found [get_fanout -from $sta_pin -endpoints_only -only_cells -flat]
      }
      foreach cell $found {
        set register [sta::sta_to_db_inst $cell]
        if { $register ne "NULL" && [$register findITerm CLK] ne "NULL" } {
          dict set channel [$register getName] [$register findITerm CLK]
        }
      }
    }
  }
  set earliest [tcl::mathfunc::min {*}[lmap pin [dict values $channel] { clock_latency $pin }]]
  for { set step 0 } { $step < 40 } { incr step } {
    sta::worst_slack -max
    set lead [expr { $earliest - [mean_latency $macro_pins] }]
    if { $lead - $lead_target <= $balance_tolerance } {
      break
    }
    add_delay clock_delay_$added [$driver findITerm A] $::delay_cell
    incr added
  }
  utl::info FLW 986 [format "%s: lead %.2f ns over the earliest of %d channel registers, on %d clock pins" \
    [$net getName] $lead [dict size $channel] [llength $macro_pins]]
}
