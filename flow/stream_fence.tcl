# ============================================================================
# stream_fence.tcl   stream control registers fenced at their pins
# ============================================================================

# in_sol, in_sof and in_valid arrive 5.5 ns into the cycle and pick each
# panel's crop registers, whose compares are made a cycle ahead. Left free,
# the crop registers followed the realigners 450 um into the column and
# in_sol missed by 1.3 ns (run F). The registers and the gates between the
# pins and them are fenced beside the pins, which pins.tcl puts together at
# the middle of the macro bands.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

set stream_cells {}
set frontier {}
foreach name {in_sol in_sof in_valid} {
  lappend frontier [[$block findBTerm $name] getNet]
}
set seen {}
while { [llength $frontier] } {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]
         || [$inst findITerm GCLK] ne "NULL" } {
      continue
    }
    dict set seen [$inst getName] 1
    lappend stream_cells $inst
    if { [$inst findITerm CLK] ne "NULL" } {
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        lappend frontier [$output getNet]
      }
    }
  }
}
set stream_area 0.0
foreach inst $stream_cells {
  set master [$inst getMaster]
  set stream_area [expr { $stream_area + [$master getWidth] * double([$master getHeight]) }]
}

# A square at 50% density against the west edge, at the middle of the
# macro bands, where pins.tcl puts the control pins
set lowest [$core yMax]
set highest [$core yMin]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set lowest [expr { min($lowest, [[$inst getBBox] yMin]) }]
    set highest [expr { max($highest, [[$inst getBBox] yMax]) }]
  }
}
set pin_y [expr { ($lowest + $highest) / 2 }]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set side [expr { sqrt($stream_area / 0.5) }]
set rows [expr { int(ceil($side / $row_height)) }]
set sites [expr { int(ceil($side / $site_width)) }]
set bottom [expr { [$core yMin] + (($pin_y - [$core yMin]) / $row_height - $rows / 2) * $row_height }]
set west [expr { [$core xMin] + 8 * $site_width }]
set region [odb::dbRegion_create $block stream_port]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $west $bottom [expr { $west + $sites * $site_width }] \
  [expr { $bottom + $rows * $row_height }]
set group [odb::dbGroup_create $region stream_port]
foreach inst $stream_cells {
  $group addInst $inst
}
utl::info FLW 971 [format "Stream control fence %.0f x %.0f um at y %.0f um, %d cells of %.0f um2" \
  [expr { $sites * $site_width / double($dbu) }] [expr { $rows * $row_height / double($dbu) }] \
  [expr { $bottom / double($dbu) }] [llength $stream_cells] [expr { $stream_area / double($dbu * $dbu) }]]
