# ============================================================================
# grt_repair.tcl   repairs on the global routes
# ============================================================================

# After design repair on the global routes, the flow's incremental global
# routing of the repaired nets ran for over 30 minutes without an end on
# runs E and F2 (849 and 494 new buffers), where the first routing of the
# whole design takes about 3.5 minutes. Each repair here is followed by a
# global routing of the whole design instead.
proc route_whole { } {
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
  estimate_parasitics -global_routing
}

# Legalization after each repair moves only the cells that it added,
# resized or moved, and their neighbours within a few sites. Left free, it
# pushed 265 of channel 0's gates into the column at its east mouth (run
# M3, median 106 um), which went from 62% to 92% cell area and held the
# detailed router for hours. With every other cell held, a cell sized up
# among them went up to 157 um away, and a path through it lost 1.1 ns.
proc cell_places { } {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return $places
}

proc legalize_changed { before } {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set reach_x [expr { round(10 * $micron) }]
  set reach_y [expr { round(4 * $micron) }]
  set bin [expr { 20 * $micron }]

  # Boxes of the changed cells, widened by the reach and listed under every
  # bin that they touch
  set boxes {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name]
         && [dict get $before $name] eq "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]" } {
      continue
    }
    incr changed
    set box [$inst getBBox]
    set x0 [expr { [$box xMin] - $reach_x }]
    set x1 [expr { [$box xMax] + $reach_x }]
    set y0 [expr { [$box yMin] - $reach_y }]
    set y1 [expr { [$box yMax] + $reach_y }]
    for { set bx [expr { $x0 / $bin }] } { $bx <= $x1 / $bin } { incr bx } {
      for { set by [expr { $y0 / $bin }] } { $by <= $y1 / $bin } { incr by } {
        dict lappend boxes $bx,$by [list $x0 $y0 $x1 $y1]
      }
    }
  }

  set locked {}
  set freed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]
         || [dict get $before $name] ne "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]" } {
      continue
    }
    set box [$inst getBBox]
    set near 0
    for { set bx [expr { [$box xMin] / $bin }] } { !$near && $bx <= [$box xMax] / $bin } { incr bx } {
      for { set by [expr { [$box yMin] / $bin }] } { !$near && $by <= [$box yMax] / $bin } { incr by } {
        if { ![dict exists $boxes $bx,$by] } {
          continue
        }
        foreach area [dict get $boxes $bx,$by] {
          lassign $area left bottom right top
          if { [$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom } {
            set near 1
            break
          }
        }
      }
    }
    if { $near && ![$inst isDoNotTouch] } {
      incr freed
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 1020 "Legalization of $changed changed cells and $freed neighbours, [llength $locked] cells held"
}

source [file join [file dirname [info script]] port_buffers.tcl]

set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Slew, load and fanout
# Design repair buffers along Steiner trees and puts some buffers across the
# macro rows from their loads, so the channel buffers and feeds of
# route_prep.tcl are made again after it. On run K5's database this took
# the routing after the repair from 142 gcells over to 22.
set places [cell_places]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
source [file join [file dirname [info script]] channel_buffers.tcl]
source [file join [file dirname [info script]] fanout_trees.tcl]
port_buffers sg13g2_buf_4
legalize_changed $places
route_whole

# Setup and hold
# Only the nets that timing repair and its legalization change are routed
# again. A whole routing after the repair moved 0.8 ns of detour onto
# unchanged nets across the channels (run S6: -0.12 ns after the repair,
# -0.43 ns routed). Legalization can still move a resized cell tens of
# microns, so the repair runs again on the new routes.
foreach round {1 2} {
  set places [cell_places]
  global_route -start_incremental
  repair_timing_helper
  legalize_changed $places
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_timing_$round.rpt
  estimate_parasitics -global_routing
  report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end > $::env(REPORTS_DIR)/diag_round_$round.txt
  utl::info FLW 1021 "Timing repair round $round: setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
}
report_worst_slack -max
report_worst_slack -min
report_tns
utl::info FLW 1032 "Ports without a buffer of their own: [port_buffers_missing]"

# Antennas on the final routes
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
write_guides $::env(RESULTS_DIR)/route.guide
