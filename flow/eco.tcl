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

source [file join [file dirname [info script]] eco_figures.tcl]

# A net that the repair changes loses its extracted parasitics. With no
# estimate behind them the resizer takes such nets as wires of no length
# (EST-0027), and passes slews and loads that their routed wires then miss.
# The estimate from placement goes in first, and the extraction replaces it
# on every net that it covers.
estimate_parasitics -placement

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

# No buffer removal. On run Y1 the stage stopped on the repair's first
# endpoint, the reset path into slot control, with GRT-0703 (no segment of
# the incremental global routes at the pin position); buffer removal is the
# first move that the repair tries there. From the database after the skew
# step the repair failed the same way, and without removal met its margin.
# Which move and net the router failed on was not found.
repair_timing -setup -setup_margin 0.03 -repair_tns 100 -skip_gate_cloning -skip_pin_swap \
  -skip_buffer_removal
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

# Detailed routing after the repair. With ECO_KEEP_GUIDES at 1 the router
# starts from the routed database as the route cleanup does: every net keeps
# its guides and wires, the nets without wires get theirs from the
# incremental global routing, and the search and repair passes work where
# violations or new pins are, so they may move kept wires there too.
# Otherwise the guides of every net that keeps its wires are set aside, and
# only the nets without wires are routed, beside kept wires that the router
# never moves.
#
# Without -allow_congestion, incremental global routing clears its overflow
# by rerouting, and so unwiring, nets that did not change (1,751 after the
# repair on run D3). Their new routes then held half of the detailed
# router's violations, at the mouths of channel 0 and in the south strip.
unwire_changed $pins_before $places_before
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Incremental global routing counts the kept routes as usage, so around the
# write check it sent nets of a few tens of microns round loops of 1.1 mm
# (run X1: a nand4_1 at 0.252 pF and a skew cell's clock pin at 1.48 ns of
# slew, setup from -0.86 to -4.32 ns). A net whose guides reach more than
# twice its pins' box plus four gcells instead gets one guide on each layer
# over that box and a gcell round it, and the detailed router finds its
# tracks there.
proc box_guides { } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set gcell [expr { round(7.2 * [$block getDbUnitsPerMicron]) }]
  set die [$block getDieArea]
  set layers {}
  foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    lappend layers [$tech findLayer $name]
  }
  set boxed 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getGuides]] == 0 } {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    if { [llength $xs] == 0 } {
      continue
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set gx {}
    set gy {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend gx [$box xMin] [$box xMax]
      lappend gy [$box yMin] [$box yMax]
    }
    set span [expr { [tcl::mathfunc::max {*}$gx] - [tcl::mathfunc::min {*}$gx] \
                   + [tcl::mathfunc::max {*}$gy] - [tcl::mathfunc::min {*}$gy] }]
    if { $span <= 2 * ($x1 - $x0 + $y1 - $y0) + 4 * $gcell } {
      continue
    }
    set x0 [expr { max(0, ($x0 / $gcell - 1) * $gcell) }]
    set y0 [expr { max(0, ($y0 / $gcell - 1) * $gcell) }]
    set x1 [expr { min([$die xMax], ($x1 / $gcell + 2) * $gcell) }]
    set y1 [expr { min([$die yMax], ($y1 / $gcell + 2) * $gcell) }]
    $net clearGuides
    for { set i 0 } { $i < [llength $layers] } { incr i } {
      set layer [lindex $layers $i]
      set above [lindex $layers [expr { min($i + 1, [llength $layers] - 1) }]]
      set box [odb::Rect]
      $box init $x0 $y0 $x1 $y1
      set guide [odb::dbGuide_create $net $layer $above $box 0]
      $guide setIsConnectedToTerm [expr { $i == 0 }]
    }
    incr boxed
  }
  utl::info FLW 972 "$boxed nets with detoured guides take one box on each layer"
}
box_guides

set keep [expr { [env_var_exists_and_non_empty ECO_KEEP_GUIDES] && $::env(ECO_KEEP_GUIDES) }]
set routed 0
set saved_guides [dict create]
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  if { [$net getWire] eq "NULL" } {
    incr routed
  } elseif { !$keep } {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
        [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] \
        [$guide isConnectedToTerm]]
    }
    dict set saved_guides [$net getName] $guides
    $net clearGuides
  }
}
utl::info FLW 971 "Detailed routing of $routed nets without wires (guides kept: $keep)"
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 \
  -drc_report_iter_step 5 -droute_end_iter $::env(ECO_END_ITERATION)

# ----------------------------------------------------------------------------
# Handover to the cleanup
# ----------------------------------------------------------------------------

# A second detailed routing in the same session starts from the router's
# state and not from the database. In a trial it left 92 violations that a
# new session on the same database cleared in four passes. Every net
# therefore gets back its guides, and eco_clean.tcl repairs antennas and
# routes what is left in a session of its own, as the route cleanup does.
set left [detailed_route_num_drvs]
dict for {name guides} $saved_guides {
  set net [$block findNet $name]
  foreach saved $guides {
    lassign $saved layer via x0 y0 x1 y1 congested jumper connected
    set box [odb::Rect]
    $box init $x0 $y0 $x1 $y1
    set guide [odb::dbGuide_create $net $layer $via $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $connected
  }
}
utl::info FLW 1043 "ECO routing: $left violations left, [dict size $saved_guides] nets got\
  back their guides"

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_route.sdc
set file [open $::env(RESULTS_DIR)/5_4_eco_before.dict w]
puts $file [dict get $figures before]
close $file
