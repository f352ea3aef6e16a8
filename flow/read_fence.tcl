# ============================================================================
# read_fence.tcl   each panel's raster and rate recovery fenced beside its band
# ============================================================================

# Left free, the placer spread each panel's raster generator and rate
# recovery over the whole die (run F2, global placement: panel 1's raster
# from x = 356 to 2,143 um and from band 0's channel to band 1), pulled west
# by the slot control and the input's line counters and east by the panel
# pins. Paths inside one unit then crossed the die in one cycle: on run F2's
# global routes the raster's state in the east column reached its line
# count in the west column at -1.54 ns, and the rate recovery's lost-lock
# flag its line detectors at -0.71 ns. The plan puts the panels' read side
# in the east column, each at its band's height (architecture, physical
# plan). Each panel's raster generator and rate recovery are fenced there.
# What still crosses the die are the input port's line start and index (a
# mux behind its registers) into the rate recovery, and the raster's
# registered line start and number into the slot control.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]

# Macro extent and each band's channel, from the macro rows
set macro_east [$core xMin]
array unset slot_low
array unset slot_high
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  if { ![regexp {g_slot[^0-9]*([0-9]+)} [$inst getName] -> slot] } {
    continue
  }
  set box [$inst getBBox]
  set macro_east [expr { max($macro_east, [$box xMax]) }]
  set slot_low($slot) [$box yMin]
  set slot_high($slot) [$box yMax]
}

# Fence density: the fenced cells are flops and the gates named with them;
# their unnamed logic is placed around them
set read_density 0.45

for { set p 0 } { $p < 3 } { incr p } {
  set lower [expr { 2 * $p }]
  set upper [expr { 2 * $p + 1 }]
  if { ![info exists slot_high($lower)] || ![info exists slot_low($upper)] } {
    utl::error FLW 981 "Band $p has no macro rows to fence its read side by"
  }
  set cells {}
  set area 0.0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]

    # The lost-lock copy for the write side stays out: clear_copies.tcl
    # holds it at the channel's west mouth
    if { [string match *.lock_lost_write* $name] } {
      continue
    }
    if { [string match [string map [list P $p] {g_read\[P\].u_raster_gen.*}] $name]
         || [string match [string map [list P $p] {g_read\[P\].u_rate_recovery.*}] $name] } {
      lappend cells $inst
      set master [$inst getMaster]
      set area [expr { $area + [$master getWidth] * double([$master getHeight]) }]
    }
  }
  if { [llength $cells] == 0 } {
    utl::error FLW 982 "No raster or rate recovery cells found for panel $p"
  }

  # The panel's own configuration registers join it. Left free, they
  # settled in the west column with the other copies, and the raster's
  # compares followed them there (run K9: -1.08 ns on the global routes
  # from the raster's h_count through a gate at x = 602 um and back).
  set configuration 0
  foreach cell [get_cells u_config_cdc.cfg*] {
    set inst [sta::sta_to_db_inst $cell]
    if { $inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [$inst getGroup] ne "NULL" } {
      continue
    }
    set ends [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat]
    if { [llength $ends] == 0 } {
      continue
    }
    # Loads in the panel's raster and rate recovery, and in the change
    # detection of config_cdc, but nowhere else
    set own 0
    foreach end $ends {
      set name [get_full_name $end]
      if { [string match "g_read?$p?.u_raster_gen.*" $name] || [string match "g_read?$p?.u_rate_recovery.*" $name] } {
        set own 1
      } elseif { ![string match "u_config_cdc.*" $name] } {
        set own 0
        break
      }
    }
    if { $own } {
      lappend cells $inst
      incr configuration
      set master [$inst getMaster]
      set area [expr { $area + [$master getWidth] * double([$master getHeight]) }]
    }
  }
  utl::info FLW 985 "Panel $p's read fence takes $configuration configuration registers"
  set side [expr { sqrt($area / $read_density) }]
  set rows [expr { int(ceil($side / $row_height)) }]
  set sites [expr { int(ceil($side / $site_width)) }]
  # Centred on the band's channel, and in the middle of the east column
  set centre_y [expr { ($slot_high($lower) + $slot_low($upper)) / 2 }]
  set bottom [expr { [$core yMin] + int(round(($centre_y - [$core yMin]) / double($row_height) - $rows / 2.0)) * $row_height }]
  set centre_x [expr { ($macro_east + [$core xMax]) / 2 }]
  set west [expr { [$core xMin] + int(round(($centre_x - [$core xMin]) / double($site_width) - $sites / 2.0)) * $site_width }]
  set east [expr { $west + $sites * $site_width }]
  set top [expr { $bottom + $rows * $row_height }]
  if { $west <= $macro_east || $east >= [$core xMax] } {
    utl::error FLW 983 "Read fence of panel $p does not fit in the east column"
  }
  set region [odb::dbRegion_create $block read_side_$p]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $west $bottom $east $top
  set group [odb::dbGroup_create $region read_side_$p]
  foreach inst $cells {
    $group addInst $inst
  }
  utl::info FLW 984 [format "Read fence of panel %d: %.0f x %.0f um at x %.0f, y %.0f um, %d cells of %.0f um2" \
    $p [expr { $sites * $site_width / double($dbu) }] [expr { $rows * $row_height / double($dbu) }] \
    [expr { $west / double($dbu) }] [expr { $bottom / double($dbu) }] [llength $cells] \
    [expr { $area / double($dbu * $dbu) }]]
}
