# ============================================================================
# eco.tcl   timing repair and rerouting on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
set extract_script [file join [file dirname [info script]] extract.tcl]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Extraction reorders every wire that it reads, and the router then takes an
# extended point at the end of a reordered path for a diagonal segment
# (DRT-1010) and stops. Each database is therefore extracted in a session of
# its own, and this one keeps its wires as routed.
proc eco_parasitics { odb } {
  set stem [file rootname [file tail $odb]]
  set ::env(EXTRACT_DB) $odb
  set ::env(EXTRACT_SPEF) $::env(OBJECTS_DIR)/$stem.spef
  exec {*}$::env(OPENROAD_CMD) -no_splash $::extract_script \
    >& $::env(LOG_DIR)/5_4_eco_extract_$stem.log

  # The kit's rules are nominal. Capacitance is 12% higher at the slow
  # corner and 12% lower at the fast one, as in sign-off.
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef $::env(OBJECTS_DIR)/${stem}_$corner.spef
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $::env(EXTRACT_SPEF) > $spef
    read_spef -corner $corner $spef
  }
}

proc eco_figures { label } {
  global block figures
  set cells 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isFiller] } {
      incr cells
    }
  }
  # The fanout count crashes in a session whose fanout checks have not been
  # reported yet
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::env(REPORTS_DIR)/5_4_eco_checks_$label.rpt
  dict set figures $label [dict create \
    "setup WNS (ns)"         [format %.3f [worst_slack -max]] \
    "setup TNS (ns)"         [format %.3f [total_negative_slack -max]] \
    "setup endpoints"        [sta::endpoint_violation_count max] \
    "hold WNS slow (ns)"     [format %.3f [worst_slack -min -corner slow]] \
    "hold WNS fast (ns)"     [format %.3f [worst_slack -min -corner fast]] \
    "hold endpoints"         [sta::endpoint_violation_count min] \
    "slew violations"        [sta::max_slew_violation_count] \
    "capacitance violations" [sta::max_capacitance_violation_count] \
    "fanout violations"      [sta::max_fanout_violation_count] \
    "antenna nets"           [check_antennas] \
    "cells"                  $cells]
}

set figures {}
eco_parasitics $::env(RESULTS_DIR)/5_2_route.odb
eco_figures before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# Pins of every net with their cells' places and masters, to find the nets
# that repair and legalisation change
proc net_pins { } {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

proc cell_places { } {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] \
      "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return $places
}

set pins_before [net_pins]
set places_before [cell_places]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Diodes that the route stage left out go in with the repair, so that their
# nets are routed in the same pass
if { [check_antennas] > 0 } {
  repair_antennas
}

# Margins cover the difference between this extraction and sign-off's, so
# that a path or pin repaired here to exactly its limit does not miss there
repair_design -slew_margin 10 -cap_margin 10

# Useful skew (eco_skew.tcl): registers that launch setup misses while
# their D has slack take an earlier clock, and registers that miss setup
# while the paths that they launch have slack capture later behind delay
# cells on their clock pins
source [file join [file dirname [info script]] eco_skew.tcl]
eco_skew_advance $::env(ECO_SKEW_MARGIN) $::env(ECO_SKEW_LATE)
eco_skew $::env(ECO_SKEW_MARGIN) $::env(ECO_SKEW_TARGET) $::env(ECO_SKEW_LATE)

repair_timing -setup -setup_margin 0.03 -repair_tns 100 -skip_gate_cloning -skip_pin_swap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# ----------------------------------------------------------------------------
# Legalisation of new and resized cells
# ----------------------------------------------------------------------------

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name]
       && [dict get $masters $name] eq [[$inst getMaster] getName]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# Each changed net loses its wires and gets new guides. Global routing may
# reroute, and so unwire, some neighbours as well.
proc unwire_changed { pins_before places_before } {
  set block [ord::get_db_block]
  set nets {}
  dict for {name pins} [net_pins] {
    if { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins } {
      dict set nets $name 1
    }
  }
  set changed [dict size $nets]

  # The detailed router never moves a wire that it is not given to route,
  # and a new or changed cell stands where the first routing left room only
  # for fill. Kept wires over it on Metal1 and Metal2 then short its pins'
  # vias on every pass. The nets of those wires are routed again too, and
  # each cell's box takes in two Metal2 tracks on either side.
  set micron [$block getDbUnitsPerMicron]
  set margin [expr { round(0.96 * $micron) }]
  set bin [expr { 10 * $micron }]
  set boxes {}
  set moved 0
  dict for {name place} [cell_places] {
    if { [dict exists $places_before $name] && [dict get $places_before $name] eq $place } {
      continue
    }
    incr moved
    set box [[$block findInst $name] getBBox]
    set x0 [expr { [$box xMin] - $margin }]
    set x1 [expr { [$box xMax] + $margin }]
    set y0 [$box yMin]
    set y1 [$box yMax]
    for { set bx [expr { $x0 / $bin }] } { $bx <= $x1 / $bin } { incr bx } {
      for { set by [expr { $y0 / $bin }] } { $by <= $y1 / $bin } { incr by } {
        dict lappend boxes $bx,$by [list $x0 $y0 $x1 $y1]
      }
    }
  }
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $nets [$net getName]] } {
      continue
    }
    if { [wire_over [$net getWire] $boxes $bin] } {
      dict set nets [$net getName] 1
    }
  }

  foreach name [dict keys $nets] {
    set wire [[$block findNet $name] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 970 "$moved cells new or changed, $changed nets changed,\
    [expr { [dict size $nets] - $changed }] nets over them unwired"
}

# Whether a wire has a shape on Metal1 or Metal2, or a via between Metal1
# and Metal3, inside one of the boxes, which are listed under every 10 um
# square that they touch
proc wire_over { wire boxes bin } {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" || ![string match {Via[12]*} [$via getName]] } {
          continue
        }
      } elseif { [[$shape getTechLayer] getName] ni {Metal1 Metal2} } {
        continue
      }
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      for { set bx [expr { $x0 / $bin }] } { $bx <= $x1 / $bin } { incr bx } {
        for { set by [expr { $y0 / $bin }] } { $by <= $y1 / $bin } { incr by } {
          if { ![dict exists $boxes $bx,$by] } {
            continue
          }
          foreach box [dict get $boxes $bx,$by] {
            lassign $box left bottom right top
            if { $x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom } {
              return 1
            }
          }
        }
      }
    }
  }
  return 0
}

# Guides of the nets whose guides the routing below clears, by net name, so
# that a net that a later round unwires (over a new diode, or named in a
# violation) gets them back: the incremental global routing gives guides
# only to nets whose pins or cells change.
set saved_guides [dict create]

proc save_guides { net } {
  global saved_guides
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
      [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  dict set saved_guides [$net getName] $guides
}

proc restore_guides { net } {
  global saved_guides
  foreach saved [dict get $saved_guides [$net getName]] {
    lassign $saved layer via x0 y0 x1 y1 congested jumper connected
    set box [odb::Rect]
    $box init $x0 $y0 $x1 $y1
    set guide [odb::dbGuide_create $net $layer $via $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $connected
  }
}

# Detailed routing after the repair. With ECO_KEEP_GUIDES at 1 the router
# starts from the routed database as the route cleanup does: every net keeps
# its guides and wires, the nets without wires get theirs from the
# incremental global routing, and the search and repair passes work where
# violations or new pins are, so they may move kept wires there too.
# Otherwise the guides of every net that keeps its wires are cleared, and
# only the nets without wires are routed, beside kept wires that the router
# never moves.
proc route_unwired { } {
  global saved_guides
  set routed 0
  set restored 0
  set keep [expr { [env_var_exists_and_non_empty ECO_KEEP_GUIDES] && $::env(ECO_KEEP_GUIDES) }]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    if { [$net getWire] eq "NULL" } {
      incr routed
      if { [llength [$net getGuides]] == 0 && [dict exists $saved_guides [$net getName]] } {
        restore_guides $net
        incr restored
      }
    } elseif { !$keep } {
      if { ![dict exists $saved_guides [$net getName]] } {
        save_guides $net
      }
      $net clearGuides
    }
  }
  utl::info FLW 1042 "$restored nets without wires got back their guides"
  utl::info FLW 971 "Detailed routing of $routed nets without wires (guides kept: $keep)"
  set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 \
    -drc_report_iter_step 5]
  if { [env_var_exists_and_non_empty ECO_END_ITERATION] } {
    lappend arguments -droute_end_iter $::env(ECO_END_ITERATION)
  } elseif { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
    lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route {*}$arguments
}

# Without -allow_congestion, incremental global routing clears its overflow
# by rerouting, and so unwiring, nets that did not change (1,751 after the
# repair on run D3). Their new routes then held half of the detailed
# router's violations, at the mouths of channel 0 and in the south strip.
unwire_changed $pins_before $places_before
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
route_unwired

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Rerouted nets can break the antenna rules again. Diodes change the pins of
# their nets, which are then routed like the nets that repair changed. Each
# round costs a detailed routing, pin access included.
set rounds 0
while { [check_antennas] > 0 && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  global_route -start_incremental
  set pins_before [net_pins]
  set places_before [cell_places]
  repair_antennas
  unwire_changed $pins_before $places_before
  global_route -end_incremental -allow_congestion
  route_unwired
  incr rounds
}

# ----------------------------------------------------------------------------
# Rip-up of the last violations
# ----------------------------------------------------------------------------

# The router never moves a kept wire whose guides were cleared, so a
# violation between a routed net and a kept one can stay through every pass
# (run V3r's ECO without skew: 1 short on Metal4 left after 30 passes). Each
# round takes the wires off the signal nets that the router's report names,
# the kept one included, gives them new guides and routes them again.
proc violation_nets { report } {
  set names {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      # split, not list parsing, keeps the backslashes of the names
      foreach token [split [string trim $sources] " "] {
        if { [string match net:* $token] } {
          dict set names [string range $token 4 end] 1
        }
      }
    }
  }
  close $file
  return [dict keys $names]
}

set rounds 0
while { [detailed_route_num_drvs] > 0 && $rounds < $::env(ECO_RIPUP_ROUNDS) } {
  global_route -start_incremental
  set unwired 0
  foreach name [violation_nets $::env(REPORTS_DIR)/5_4_eco_drc.rpt] {
    set net [$block findNet $name]
    if { $net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" } {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
  incr rounds
  utl::info FLW 1045 "Rip-up round $rounds: [detailed_route_num_drvs] violations, $unwired nets unwired"
  global_route -end_incremental -allow_congestion
  route_unwired
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set left [detailed_route_num_drvs]
set unrouted [expr { ![design_is_routed] }]
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc

# ----------------------------------------------------------------------------
# Figures after
# ----------------------------------------------------------------------------

eco_parasitics $::env(RESULTS_DIR)/5_4_eco.odb
eco_figures after
set report [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
set drc [regexp -all -line {^violation type:} [read $report]]
close $report
dict set figures before "DRC violations" --
dict set figures after "DRC violations" $drc
dict set figures before "cells added" --
dict set figures after "cells added" \
  [expr { [dict get $figures after cells] - [dict get $figures before cells] }]

puts [format "%-24s %12s %12s" figure before after]
foreach name [dict keys [dict get $figures after]] {
  puts [format "%-24s %12s %12s" $name [dict get $figures before $name] [dict get $figures after $name]]
}

# The database is written for inspection either way; the stage fails when
# the routing is not clean
utl::info FLW 1043 "ECO routing: $left violations left"
if { $left > 0 || $unrouted } {
  utl::error FLW 1044 "ECO routing left $left violations (unrouted nets: $unrouted)"
}
