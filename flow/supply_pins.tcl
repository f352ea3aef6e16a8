# ============================================================================
# supply_pins.tcl   six TopMetal2 pins per supply net
# ============================================================================

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set core [$block getCoreArea]
set pin_length [expr { round(20.0 * $dbu) }]

# Pin shapes on the kit's 5 nm drawing grid
set grid [expr { round(0.005 * $dbu) }]

foreach {net_name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $net_name]

  # The net's edge straps are its longest TopMetal2 wires, lowest and highest
  set south ""
  set north ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getTechLayer] ne $layer || [$box getDX] < [$core dx] } {
        continue
      }
      if { $south eq "" || [$box yMin] < [$south yMin] } {
        set south $box
      }
      if { $north eq "" || [$box yMax] > [$north yMax] } {
        set north $box
      }
    }
  }
  if { $south eq "" || $north eq "" || $south eq $north } {
    utl::error FLW 920 "$net_name has no TopMetal2 straps along both edges"
  }

  set bterm [$block findBTerm $net_name]
  if { $bterm eq "NULL" } {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType $type
  $net setSpecial

  # Three pins on each edge, at a sixth, a half and five sixths of the core
  foreach strap [list $south $north] {
    foreach fraction {0.1667 0.5 0.8333} {
      set center [expr { [$core xMin] + round($fraction * [$core dx]) }]
      set center [expr { round($center / double($grid)) * $grid }]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer [expr { $center - $pin_length / 2 }] [$strap yMin] \
        [expr { $center + $pin_length / 2 }] [$strap yMax]
      $pin setPlacementStatus FIRM
    }
  }
}

# Every supply net reaches every macro and rail
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}
