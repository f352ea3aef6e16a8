# ============================================================================
# scan_replace.tcl   scan flops and their enable
# ============================================================================

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Size without ABC's buffers, and without ties as well
set cells 0
set area 0.0
set ties 0
set tie_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set cell_area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  incr cells
  set area [expr { $area + $cell_area }]
  if { [string match sg13g2_tie* [$master getName]] } {
    incr ties
    set tie_area [expr { $tie_area + $cell_area }]
  }
}
utl::info FLW 940 [format "Netlist without ABC buffers: %d cells, %.0f um2" $cells $area]
utl::info FLW 942 [format "Without ties: %d cells, %.0f um2" \
  [expr { $cells - $ties }] [expr { $area - $tie_area }]]

# Scan flops
# scan_replace crashes once the power grid is built on this kit, so it runs
# here, ahead of the grid.
scan_replace

# Every scan flop shifts while scan_enable is high
set enable [[$block findBTerm scan_enable] getNet]
set flops 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  [$inst findITerm SCE] connect $enable
  incr flops
}
utl::info FLW 941 "$flops scan flops on scan_enable"
