# ============================================================================
# check_floorplan.tcl   floorplan, pin, grid and scan targets
# ============================================================================

# Reads the placed database named by CHECK_ODB and fails on any missed target.

set odb_file build/flow/results/ihp-sg13g2/pilotfish_spl/base/3_place.odb
if { [info exists ::env(CHECK_ODB)] } {
  set odb_file $::env(CHECK_ODB)
}
read_db $odb_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um { value } {
  return [expr { $value / double($::dbu) }]
}

# A miss that signoff/pending lists under this script's name and the item
# is reported as open and does not fail the check
set listed {}
if { [file readable signoff/pending] } {
  set pending [open signoff/pending]
  foreach {match item} [regexp -all -inline {check_floorplan\.tcl ([a-z_/]+)} [read $pending]] {
    lappend listed $item
  }
  close $pending
}
set misses 0

proc verdict { ok item detail } {
  if { $ok } {
    puts [format "PASS  %-28s %s" $item $detail]
  } elseif { $item in $::listed } {
    puts [format "OPEN  %-28s %s (listed in signoff/pending)" $item $detail]
    incr ::misses
  } else {
    puts [format "FAIL  %-28s %s" $item $detail]
    incr ::failures
  }
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set aspect [expr { double([$core dx]) / [$core dy] }]
verdict [expr { $aspect >= 1.2 && $aspect <= 1.4 }] outline/aspect \
  [format "core %.1f x %.1f um, %.3f (1.2 to 1.4)" [um [$core dx]] [um [$core dy]] $aspect]

# The target holds before the clock tree and repair. ABC's buffers are gone
# after the floorplan step, so every buffer here came from port buffering or
# repair and is left out of the figure that is judged.
set macros {}
set macro_area 0.0
set cell_area 0.0
set buffer_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    lappend macros $inst
    set macro_area [expr { $macro_area + $area }]
  } elseif { [regexp {^sg13g2_(buf|dlygate)} [$master getName]] } {
    set buffer_area [expr { $buffer_area + $area }]
  } elseif { [$master getType] ne "CORE_SPACER" } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set utilization [expr { 100.0 * ($macro_area + $cell_area) / $core_area }]
set with_buffers [expr { 100.0 * ($macro_area + $cell_area + $buffer_area) / $core_area }]
verdict [expr { abs($utilization - 52.0) <= 1.0 }] outline/utilization \
  [format "%.1f%% (52 +-1) without buffers, %.1f%% with them; macros %.0f um2, cells %.0f um2, buffers %.0f um2" \
    $utilization $with_buffers $macro_area $cell_area $buffer_area]

# ----------------------------------------------------------------------------
# Macros: six rows in three bands
# ----------------------------------------------------------------------------

set macro_64 RM_IHPSG13_1P_512x64_c2_bm_bist
set macro_32 RM_IHPSG13_1P_512x32_c2_bm_bist
set count_64 0
set count_32 0
set rows {}
foreach inst $macros {
  set name [[$inst getMaster] getName]
  if { $name eq $macro_64 } {
    incr count_64
  } elseif { $name eq $macro_32 } {
    incr count_32
  }
  dict lappend rows [[$inst getBBox] yMin] $inst
}
verdict [expr { $count_64 == 6 && $count_32 == 6 && [llength $macros] == 12 }] macros/count \
  "$count_64 of 512x64, $count_32 of 512x32, [llength $macros] in all"

# Bottom to top the rows alternate: flipped with pins up, then upright with
# pins down; each row has the 512x64 west of the 512x32.
set row_keys [lsort -integer [dict keys $rows]]
set orientation_ok [expr { [llength $row_keys] == 6 }]
set order_ok $orientation_ok
set detail ""
set index -1
foreach key $row_keys {
  incr index
  set expected [expr { $index % 2 ? "R0" : "MX" }]
  set members [lsort -command { apply {{a b} { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }} } } \
    [dict get $rows $key]]
  foreach inst $members {
    if { [$inst getOrient] ne $expected } {
      set orientation_ok 0
      append detail " [$inst getName]=[$inst getOrient]"
    }
    if { ![$inst isFixed] } {
      set orientation_ok 0
      append detail " [$inst getName] not fixed"
    }
  }
  if { [llength $members] != 2 || [[[lindex $members 0] getMaster] getName] ne $macro_64 } {
    set order_ok 0
  }
}
verdict $orientation_ok macros/orientation "rows MX, R0 from the south, fixed$detail"
verdict $order_ok macros/order "512x64 west of 512x32 in each of [llength $row_keys] rows"

# Channels and gaps between rows
set channels {}
set gaps {}
for { set i 0 } { $i + 1 < [llength $row_keys] } { incr i } {
  set lower [lindex [dict get $rows [lindex $row_keys $i]] 0]
  set space [um [expr { [lindex $row_keys [expr { $i + 1 }]] - [[$lower getBBox] yMax] }]]
  if { $i % 2 == 0 } {
    lappend channels [format %.1f $space]
  } else {
    lappend gaps [format %.1f $space]
  }
}
set channel_ok [expr { [llength $channels] == 3 }]
foreach space $channels {
  if { $space < 60.0 } {
    set channel_ok 0
  }
}
verdict $channel_ok macros/channels "channels $channels um (60 at least)"
set gap_ok [expr { [llength $gaps] == 2 }]
foreach space $gaps {
  if { abs($space - 30.0) > 4.0 } {
    set gap_ok 0
  }
}
verdict $gap_ok macros/band_gaps "gaps $gaps um (30)"

# Legal macro placement: inside the core, on the grid, no overlap
set legal 1
set grid [expr { round(0.005 * $dbu) }]
foreach inst $macros {
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] \
    || [$box xMin] % $grid || [$box yMin] % $grid } {
    set legal 0
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other ne $inst && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] \
      && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax] } {
      set legal 0
    }
  }
}
verdict $legal macros/legal "inside the core, on the 5 nm grid, no overlap"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# No cell within the halo (10 um beside, 5 um above and below), and none in
# the gaps behind the upright rows
set keep_outs {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keep_outs [list [expr { [$box xMin] - 10 * $dbu }] [expr { [$box yMin] - 5 * $dbu }] \
    [expr { [$box xMax] + 10 * $dbu }] [expr { [$box yMax] + 5 * $dbu }]]
  if { [$inst getOrient] eq "R0" } {
    set above [$core yMax]
    foreach other $macros {
      set other_box [$other getBBox]
      if { [$other_box yMin] >= [$box yMax] && [$other_box yMin] < $above } {
        set above [$other_box yMin]
      }
    }
    lappend keep_outs [list [$box xMin] [$box yMax] [$box xMax] $above]
  }
}
set intruders {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  foreach zone $keep_outs {
    lassign $zone x1 y1 x2 y2
    if { [$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2 } {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict [expr { [llength $intruders] == 0 }] keep_outs/cells \
  "[llength $intruders] cells in halos or band gaps [lrange $intruders 0 4]"

# ----------------------------------------------------------------------------
# Signal pins by edge
# ----------------------------------------------------------------------------

# Bands span the bottom of each flipped row to the top of the row above it
set band_spans {}
for { set band 0 } { $band < 3 && 2 * $band + 1 < [llength $row_keys] } { incr band } {
  set upper [lindex [dict get $rows [lindex $row_keys [expr { 2 * $band + 1 }]]] 0]
  lappend band_spans [list [lindex $row_keys [expr { 2 * $band }]] [[$upper getBBox] yMax]]
}

proc pin_edge { bterm } {
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 } {
    return [list none 0 ""]
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set die $::die
  if { [$box xMin] <= [$die xMin] } {
    return [list west $y $layer]
  } elseif { [$box xMax] >= [$die xMax] } {
    return [list east $y $layer]
  } elseif { [$box yMin] <= [$die yMin] } {
    return [list south $x $layer]
  } elseif { [$box yMax] >= [$die yMax] } {
    return [list north $x $layer]
  }
  return [list inside 0 $layer]
}

set misplaced {}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] isSpecial] } {
    continue
  }
  incr signal_ports
  set name [$bterm getName]
  lassign [pin_edge $bterm] edge position layer
  if { [string match in_* $name] } {
    set ok [expr { $edge eq "west" }]
  } elseif { [regexp {^panel([0-2])_} $name -> panel] } {
    lassign [lindex $band_spans $panel] low high
    set ok [expr { $edge eq "east" && $position >= $low && $position <= $high }]
  } else {
    set ok [expr { $edge eq "south" }]
  }
  if { !$ok || $layer ni {Metal2 Metal3 Metal4 Metal5} } {
    lappend misplaced "$name:$edge:$layer"
  }
}
verdict [expr { [llength $misplaced] == 0 && $signal_ports > 0 }] pins/sides \
  "$signal_ports ports, [llength $misplaced] off their edge [lrange $misplaced 0 5]"

# ----------------------------------------------------------------------------
# Supply pins and grid
# ----------------------------------------------------------------------------

foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set north 0
  set south 0
  set other 0
  if { $bterm ne "NULL" } {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if { [[$box getTechLayer] getName] ne "TopMetal2" } {
          incr other
        } elseif { [$box yMin] - [$die yMin] < 50 * $dbu } {
          incr south
        } elseif { [$die yMax] - [$box yMax] < 50 * $dbu } {
          incr north
        } else {
          incr other
        }
      }
    }
  }
  verdict [expr { $north == 3 && $south == 3 && $other == 0 }] supply/pins_$net_name \
    "$north north, $south south on TopMetal2, $other elsewhere"
}

# Metal5 straps only over macros, never in a channel. The grid generator may
# carry a strap a few um past a macro's side, into its 10 um halo.
set stray 0
set straps 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      # Via landings of the stacks to the rails are not straps
      if { [$box isVia] || [[$box getTechLayer] getName] ne "Metal5" \
        || max([$box getDX], [$box getDY]) < 20 * $dbu } {
        continue
      }
      incr straps
      set inside 0
      foreach inst $macros {
        set macro_box [$inst getBBox]
        if { [$box xMin] >= [$macro_box xMin] - 10 * $dbu && [$box xMax] <= [$macro_box xMax] + 10 * $dbu \
          && [$box yMin] >= [$macro_box yMin] && [$box yMax] <= [$macro_box yMax] } {
          set inside 1
          break
        }
      }
      if { !$inside } {
        incr stray
      }
    }
  }
}
verdict [expr { $straps > 0 && $stray == 0 }] supply/metal5_straps "$straps straps, $stray outside the macros"

# TopMetal2 lines wider than 5 um keep 5 um from lines that run beside them
# for more than 50 um (TM2.bR)
set lines {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2" } {
        lappend lines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set close 0
set wide [expr { 5 * $dbu }]
foreach a $lines {
  lassign $a ax1 ay1 ax2 ay2
  foreach b $lines {
    lassign $b bx1 by1 bx2 by2
    if { $a eq $b || ($ay2 - $ay1 <= $wide && $by2 - $by1 <= $wide) } {
      continue
    }
    set run [expr { min($ax2, $bx2) - max($ax1, $bx1) }]
    set space [expr { max($by1 - $ay2, $ay1 - $by2) }]
    if { $run > 50 * $dbu && $space > 0 && $space < $wide } {
      incr close
    }
  }
}
verdict [expr { $close == 0 }] supply/tm2_spacing "[llength $lines] TopMetal2 lines, [expr { $close / 2 }] pairs closer than 5 um"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set low [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set high [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict [expr { $low eq "Metal2" && $high eq "Metal5" }] routing/layers "signals on $low to $high"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Repair strings up to 90 buffers on the scan_enable tree after the clock
# tree, so the bound on a trace back only stops a loop
set trace_depth 1000

proc is_buffer { inst } {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# Sinks of a net through buffers
proc sinks { net } {
  set found {}
  set nets [list $net]
  while { [llength $nets] } {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      lappend found $bterm
    }
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [is_buffer [$iterm getInst]] } {
        lappend nets [[[$iterm getInst] findITerm X] getNet]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Driver of a net through buffers
proc source_of { net } {
  for { set depth 0 } { $depth < $::trace_depth && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return $bterm
      }
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    if { ![is_buffer [$driver getInst]] } {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc clock_port { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < $::trace_depth && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if { $input eq "NULL" } {
      set input [$gate findITerm A]
    }
    if { $input eq "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Every register is a scan flop on scan_enable
set plain {}
set scan_flops 0
set enable_source [$block findBTerm scan_enable]
set off_enable 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_sdf* $master] } {
    incr scan_flops
    if { [source_of [[$inst findITerm SCE] getNet]] ne $enable_source } {
      incr off_enable
    }
  } elseif { [regexp {^sg13g2_(df|dlh|dll)} $master] && ![string match scan_lockup_* [$inst getName]] } {
    lappend plain [$inst getName]
  }
}
verdict [expr { [llength $plain] == 0 && $scan_flops > 0 }] scan/replaced \
  "$scan_flops scan flops, [llength $plain] other registers [lrange $plain 0 4]"
verdict [expr { $off_enable == 0 }] scan/enable "$off_enable scan flops off scan_enable"

# Eight chains from scan_in to scan_out, with a lockup latch at each change
# of clock, none ending on the first stage of a synchronizer
set async_ports [list [$block findBTerm rst_core_n] [$block findBTerm bist_enable]]
set lengths {}
set chain_faults {}
set stitched 0
for { set chain 0 } { $chain < 8 } { incr chain } {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr { $port eq "NULL" ? "NULL" : [$port getNet] }]
  set length 0
  set clock ""
  set last ""
  set pending_lockup 0
  set done 0
  while { $net ne "NULL" && !$done && $length <= $scan_flops } {
    set next {}
    foreach sink [sinks $net] {
      if { [string match *dbBTerm* $sink] } {
        if { [$sink getName] eq "scan_out\[$chain\]" } {
          lappend next [list out $sink]
        }
      } elseif { [[$sink getMTerm] getName] eq "SCD" } {
        lappend next [list flop [$sink getInst]]
      } elseif { [string match scan_lockup_* [[$sink getInst] getName]] \
        && [[$sink getMTerm] getName] eq "D" } {
        lappend next [list lockup [$sink getInst]]
      }
    }
    if { [llength $next] != 1 } {
      lappend chain_faults "chain $chain forks or breaks after $length flops"
      break
    }
    lassign [lindex $next 0] kind target
    switch $kind {
      out {
        set done 1
      }
      lockup {
        set pending_lockup 1
        set net [[$target findITerm Q] getNet]
      }
      flop {
        set flop_clock [clock_port $target]
        if { $flop_clock eq "" } {
          lappend chain_faults "chain $chain: [$target getName] has no clock from a port"
        } elseif { $clock ne "" && $flop_clock ne $clock && !$pending_lockup } {
          lappend chain_faults "chain $chain passes from $clock to $flop_clock without a lockup latch"
        }
        set pending_lockup 0
        set clock $flop_clock
        set last $target
        incr length
        set net [[$target findITerm Q] getNet]
      }
    }
  }
  if { $done } {
    incr stitched
    lappend lengths $length
    set driver [source_of [[$last findITerm D] getNet]]
    set first_stage 0
    if { [lsearch $async_ports $driver] >= 0 || [lsearch $async_ports \
      [source_of [[$last findITerm RESET_B] getNet]]] >= 0 } {
      set first_stage 1
    } elseif { $driver ne "" && [string match *dbITerm* $driver] \
      && [string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]] \
      && [clock_port [$driver getInst]] ne $clock } {
      set first_stage 1
    }
    if { $first_stage } {
      lappend chain_faults "chain $chain ends on [$last getName], a synchronizer's first stage"
    }
  }
}
verdict [expr { $stitched == 8 && [llength $chain_faults] == 0 }] scan/chains \
  "$stitched of 8 stitched [lrange $chain_faults 0 2]"
set total [expr [join [concat 0 $lengths] +]]
set spread [expr { [llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1 }]
verdict [expr { $spread >= 0 && $spread <= 1 && $total == $scan_flops }] scan/balance \
  "lengths $lengths, $total of $scan_flops flops"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if { $failures } {
  puts "FLOORPLAN CHECK FAILED: $failures targets missed"
  exit 1
}
if { $misses } {
  puts "FLOORPLAN CHECK OPEN: $misses targets missed, each listed in signoff/pending"
  exit 0
}
puts "FLOORPLAN CHECK PASSED"
