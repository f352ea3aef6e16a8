# ============================================================================
# clear_copies.tcl   write side clear copies at the channel mouths
# ============================================================================

# The register copies behind each panel's write-side clear take their D
# inputs from the east column, and the clear net's box spans the whole
# write side, so global placement leaves the copies and their OR gate in
# the east (run L3: x = 1,860 to 2,170 um). They are held at the west mouth
# of their panel's channel through global placement, and fences.tcl
# releases them for legalisation.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
lassign [$row getOrigin] row_x row_y
set row_height [[$row getSite] getHeight]
set ::clear_copies {}

proc slot_macro { block slot } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [string match "g_slot?${slot}?.u_line_slot.u_wide.u_macro" [string map {\\ {}} [$inst getName]]] } {
      return $inst
    }
  }
  utl::error FLW 996 "No 512x64 macro found for slot $slot"
}

for { set p 0 } { $p < 3 } { incr p } {
  set bottom [[slot_macro $block [expr { 2 * $p }]] getBBox]
  set top    [[slot_macro $block [expr { 2 * $p + 1 }]] getBBox]
  set x [expr { [$bottom xMin] - 10 * $micron }]
  set y [expr { ([$bottom yMax] + [$top yMin]) / 2 }]
  set y [expr { $row_y + (($y - $row_y) / $row_height) * $row_height }]

  set names [list \
    "u_config_cdc.enable_write?$p?\$_*" \
    "u_config_cdc.jam_write?$p?\$_*" \
    "g_read?$p?.u_rate_recovery.lock_lost_write\$_*" \
    "u_mbist.bist_active_write?$p?\$_*"]
  foreach pattern $names {
    set found {}
    foreach inst [$block getInsts] {
      if { [string match $pattern [string map {\\ {}} [$inst getName]]] } {
        lappend found $inst
      }
    }
    if { [llength $found] != 1 } {
      utl::error FLW 997 "[llength $found] registers match $pattern"
    }
    set inst [lindex $found 0]
    set x [expr { $row_x + (($x - $row_x) / $site_width) * $site_width }]
    $inst setLocation [expr { $x - [[$inst getMaster] getWidth] }] $y
    $inst setPlacementStatus FIRM
    lappend ::clear_copies $inst
    set x [expr { $x - [[$inst getMaster] getWidth] - 4 * $site_width }]
  }
}
utl::info FLW 998 "[llength $::clear_copies] clear copies held at the channel mouths"
