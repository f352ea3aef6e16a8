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

repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_gate_cloning -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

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

  # A new or changed cell stands where the router left room only for fill,
  # so its pins can crowd the wires at the pins beside it. Those nets are
  # routed again too, since the router leaves a net without guides as it is.
  set rows {}
  set moved {}
  dict for {name place} [cell_places] {
    set box [[$block findInst $name] getBBox]
    if { [dict exists $places_before $name] && [dict get $places_before $name] eq $place } {
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $name]
    } else {
      lappend moved [list [$box yMin] [$box xMin] [$box xMax]]
    }
  }
  set margin [$block getDbUnitsPerMicron]
  foreach cell $moved {
    lassign $cell y low high
    if { ![dict exists $rows $y] } {
      continue
    }
    foreach neighbour [dict get $rows $y] {
      lassign $neighbour left right name
      if { $left < $high + $margin && $right > $low - $margin } {
        foreach iterm [[$block findInst $name] getITerms] {
          set net [$iterm getNet]
          if { $net ne "NULL" && ![$net isSpecial] } {
            dict set nets [$net getName] 1
          }
        }
      }
    }
  }

  foreach name [dict keys $nets] {
    set wire [[$block findNet $name] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 970 "[llength $moved] cells new or changed, $changed nets changed,\
    [expr { [dict size $nets] - $changed }] nets beside them unwired"
}

# The routed database keeps the guides of every net, and the router routes
# every net that has guides, beside the wires that it already has. Only
# the nets left without wires keep theirs.
proc route_unwired { } {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    if { [$net getWire] ne "NULL" } {
      $net clearGuides
    } else {
      incr routed
    }
  }
  utl::info FLW 971 "Detailed routing of $routed nets without wires"
  set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 \
    -drc_report_iter_step 5]
  if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
    lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route {*}$arguments
}

unwire_changed $pins_before $places_before
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
route_unwired

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Rerouted nets can break the antenna rules again. Diodes change the pins of
# their nets, which are then routed like the nets that repair changed.
set rounds 0
while { [check_antennas] > 0 && $rounds < 3 } {
  global_route -start_incremental
  set pins_before [net_pins]
  set places_before [cell_places]
  repair_antennas
  unwire_changed $pins_before $places_before
  global_route -end_incremental
  route_unwired
  incr rounds
}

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
