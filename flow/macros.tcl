# ============================================================================
# macros.tcl   line store macros in three bands
# ============================================================================

source [file join [file dirname [info script]] bands.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr { [$core xMin] / double($dbu) }]
set core_y [expr { [$core yMin] / double($dbu) }]
set core_width [expr { [$core dx] / double($dbu) }]
set core_height [expr { [$core dy] / double($dbu) }]

lassign [band_stack $core_height] south channels
lassign [master_size $::macro_64] width_64 macro_height
lassign [master_size $::macro_32] width_32

# Row positions
# The west and east columns share the width beside the rows as 450 to 600,
# the split of their planned logic.
set row_length [expr { $width_64 + $::row_gap + $width_32 }]
set west_column [expr { ($core_width - $row_length) * 450.0 / 1050.0 }]
set x_64 [snap [expr { $core_x + $west_column }] $::site_width]
set x_32 [snap [expr { $x_64 + $width_64 + $::row_gap }] $::site_width]

# Slot 2p is the bottom row of band p, flipped so that its pins face up into
# the channel; slot 2p+1 is the top row with its pins facing down. Offsets
# are whole rows.
set band_bottoms {}
set band_y [snap $south $::row_height]
foreach channel $channels {
  lappend band_bottoms $band_y
  lappend upper_offsets [snap [expr { $macro_height + $channel }] $::row_height]
  set band_y [expr { $band_y + [snap [expr { 2 * $macro_height + $channel + $::band_gap }] $::row_height] }]
}
set placed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set slot [macro_slot $inst]
  set y [expr { $core_y + [lindex $band_bottoms [expr { $slot / 2 }]] }]
  if { $slot % 2 == 0 } {
    set orientation MX
  } else {
    set orientation R0
    set y [expr { $y + [lindex $upper_offsets [expr { $slot / 2 }]] }]
  }

  if { $master eq $::macro_64 } {
    set x $x_64
  } elseif { $master eq $::macro_32 } {
    set x $x_32
  } else {
    utl::error FLW 903 "Unexpected macro $master ([$inst getName])"
  }
  if { [dict exists $placed $master,$slot] } {
    utl::error FLW 904 "Slot $slot has two $master macros"
  }
  dict set placed $master,$slot [$inst getName]

  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

if { [dict size $placed] != 12 } {
  utl::error FLW 905 "Expected twelve line store macros, found [dict size $placed]"
}
