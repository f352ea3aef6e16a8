# ============================================================================
# bands.tcl   band stack of the line store floorplan
# ============================================================================

# Band stack, in um, from the south edge of the core
# The channels differ. At 149 um each, the mouths of channel 0 carried 682
# and 631 nets and overflowed, those of channel 1 543 and 614, and those of
# channel 2 206 and 293 (run record on routing). A channel of h um has about
# 3.76 h tracks across its mouth, so channels 0 and 1 are sized for about 95%
# of their mouths, and channel 2 for its cells at the placement density. The
# south strip gives up the height, and the stack keeps the frozen outline.
set ::south_strip    118.0
set ::channels       {190.0 175.0 150.0}
set ::band_gap        30.0
set ::north_strip     30.0
set ::row_gap         10.0

# Outline targets
# The core keeps its size at RTL freeze, where 52% utilization gave it
set ::utilization      0.52
set ::frozen_core     {2571.84 1871.10}
set ::die_margin      30.24

# Grids
set ::site_width       0.48
set ::row_height       3.78

set ::macro_64 RM_IHPSG13_1P_512x64_c2_bm_bist
set ::macro_32 RM_IHPSG13_1P_512x32_c2_bm_bist

proc master_size { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    utl::error FLW 901 "Macro $name has no LEF"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr { [$master getWidth] / double($dbu) }] \
    [expr { [$master getHeight] / double($dbu) }]]
}

proc snap { value step } {
  return [expr { round($value / $step) * $step }]
}

# The south strip and the three channels take up, in proportion, any height that the outline
# needs beyond the nominal stack, or give it back, so the six macro rows and
# the gaps between bands keep their size.
proc band_stack { core_height } {
  set macro_height [lindex [master_size $::macro_64] 1]
  set fixed [expr { 6 * $macro_height + 2 * $::band_gap + $::north_strip }]
  set flexible [expr { $::south_strip + [tcl::mathop::+ {*}$::channels] }]
  set scale [expr { ($core_height - $fixed) / $flexible }]
  return [list [expr { $::south_strip * $scale }] [lmap channel $::channels { expr { $channel * $scale } }]]
}

proc nominal_core_height { } {
  set macro_height [lindex [master_size $::macro_64] 1]
  return [expr { $::south_strip + 6 * $macro_height + [tcl::mathop::+ {*}$::channels] \
    + 2 * $::band_gap + $::north_strip }]
}

# Slot index from a macro's instance name
proc macro_slot { inst } {
  if { ![regexp {slot[^0-9]*([0-9]+)} [$inst getName] -> slot] } {
    utl::error FLW 902 "No slot index in macro name [$inst getName]"
  }
  return $slot
}
