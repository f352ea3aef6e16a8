# ============================================================================
# rows.tcl   rows, macro halos and the register port fence
# ============================================================================

# Halos
# The pin edges keep a narrow halo so the capture registers can sit close to
# the macro pins.
cut_rows -halo_width_x 10.0 -halo_width_y 5.0

# Rows behind the top rows
# Above each top row (pins down) lies the gap to the next band, or the north
# strip. Cells there would be cut off from the channels, so the rows there
# stop 10 um short of the macros on both sides. Rows are cut rather than
# blocked, because the global placer charges every placement blockage to
# every fence as well.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set halo [expr { round(10.0 * $dbu) }]
set shadows {}
foreach inst $macros {
  if { [$inst getOrient] ne "R0" } {
    continue
  }
  set box [$inst getBBox]
  set top [$box yMax]
  set above [$core yMax]
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$other_box yMin] >= $top && [$other_box yMin] < $above \
      && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] } {
      set above [$other_box yMin]
    }
  }
  lappend shadows [list [expr { [$box xMin] - $halo }] $top [expr { [$box xMax] + $halo }] $above]
}

foreach row [$block getRows] {
  set box [$row getBBox]
  set west [$box xMax]
  set east [$box xMin]
  foreach shadow $shadows {
    lassign $shadow x1 y1 x2 y2
    if { [$box yMin] < $y2 && [$box yMax] > $y1 && [$box xMin] < $x2 && [$box xMax] > $x1 } {
      set west [expr { min($west, $x1) }]
      set east [expr { max($east, $x2) }]
    }
  }
  if { $west >= $east } {
    continue
  }

  # The row is replaced by its parts west and east of the shadow
  set site [$row getSite]
  set step [$row getSpacing]
  lassign [$row getOrigin] x y
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set west_sites [expr { ($west - $x) / $step }]
  set east_start [expr { $x + (($east - $x + $step - 1) / $step) * $step }]
  set east_sites [expr { ([$box xMax] - $east_start) / $step }]
  odb::dbRow_destroy $row
  if { $west_sites > 0 } {
    odb::dbRow_create $block ${name}_west $site $x $y $orient $direction $west_sites $step
  }
  if { $east_sites > 0 } {
    odb::dbRow_create $block ${name}_east $site $east_start $y $orient $direction $east_sites $step
  }
}

# Register port fence
# HADDR arrives 5.0 ns into the 10 ns HCLK cycle, and the read mux takes
# the wait state after it, so the address decode, the read mux and the
# port's own registers are fenced together, and pins.tcl puts the register
# port pins under the fence. Left free, they follow their loads up the east
# column and the read path crosses the die twice (run G4). The register file itself
# stays outside: its outputs are stable from the start of the cycle, and
# with its 636 flops in the fence (run J) the configuration copies crowded
# the west column and channel 1's mouths overflowed.
set port_cells {}
set port_area 0.0
set port_pins [get_pins u_ahb_regs.*/D -filter "full_name !~ u_ahb_regs.registers*"]
foreach cell [get_fanin -to $port_pins -only_cells -flat] {
  set inst [sta::sta_to_db_inst $cell]
  if { $inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst findITerm GATE] ne "NULL" } {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if { [$inst findITerm CLK] ne "NULL" && (![string match u_ahb_regs.* $name] || [string match u_ahb_regs.registers* $name]) } {
    continue
  }
  lappend port_cells $inst
  set master [$inst getMaster]
  set port_area [expr { $port_area + [$master getWidth] * [$master getHeight] }]
}

# The fence is a flat box in the south-west corner of the strip, as wide as
# the west column, at 35% density. Spread along the strip (1,573 um on run
# G4), the read mux visited registers at both ends up to five times on one
# HRDATA bit and missed by 1.5 ns on the global routes. At 55% (45 um tall)
# it held 2,727 of the 5,052 violations after detailed routing's fifth pass
# on run L2b and 1,185 of 1,394 after its tenth, mostly Metal2 shorts
# between the mux and the register outputs that enter it, so the box is
# sized for its wires rather than its cells. Four rows along the edge stay
# outside it for the port buffers, which join no group.
set macro_west [$core xMax]
foreach inst $macros {
  set macro_west [expr { min($macro_west, [[$inst getBBox] xMin]) }]
}

# Its edges lie on the site and row grid, so that the detailed placer keeps
# every member inside.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set fence_bottom [expr { [$core yMin] + 4 * $row_height }]
set fence_west [expr { [$core xMin] + 8 * $site_width }]
set fence_sites [expr { ($macro_west - round(20.0 * $dbu) - $fence_west) / $site_width }]
set fence_rows [expr { int(ceil($port_area / 0.35 / ($fence_sites * $site_width) / $row_height)) }]
set fence_top [expr { $fence_bottom + $fence_rows * $row_height }]
set fence_east [expr { $fence_west + $fence_sites * $site_width }]
set region [odb::dbRegion_create $block register_port]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $fence_west $fence_bottom $fence_east $fence_top
set group [odb::dbGroup_create $region register_port]
foreach inst $port_cells {
  $group addInst $inst
}
utl::info FLW 970 [format "Register port fence %.0f x %.0f um, %d cells of %.0f um2" \
  [expr { $fence_sites * $site_width / double($dbu) }] [expr { ($fence_top - $fence_bottom) / double($dbu) }] \
  [llength $port_cells] [expr { $port_area / double($dbu * $dbu) }]]

source [file join [file dirname [info script]] stream_fence.tcl]
source [file join [file dirname [info script]] read_fence.tcl]
