# ============================================================================
# clock_trunk.tcl   clk_core trunk, taps and macro clock branch
# ============================================================================

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Bands and columns
# ----------------------------------------------------------------------------

# Band p spans its flipped bottom row and the upright row above it; its
# channel lies between the two
set bottom_rows {}
set top_rows {}
set rows_west [$core xMax]
set rows_east [$core xMin]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set rows_west [expr { min($rows_west, [$box xMin]) }]
  set rows_east [expr { max($rows_east, [$box xMax]) }]
  if { [$inst getOrient] eq "MX" } {
    dict set bottom_rows [$box yMin] [$box yMax]
  } else {
    dict set top_rows [$box yMin] [$box yMax]
  }
}
set band_bottoms [lsort -integer [dict keys $bottom_rows]]
set band_tops {}
set channel_middles {}
foreach bottom $band_bottoms top [lsort -integer [dict keys $top_rows]] {
  lappend band_tops [dict get $top_rows $top]
  lappend channel_middles [expr { ([dict get $bottom_rows $bottom] + $top) / 2 }]
}
if { [llength $band_bottoms] != 3 || [llength $band_tops] != 3 } {
  utl::error FLW 980 "Expected three bands of macros"
}

set west_column [expr { ([$core xMin] + $rows_west) / 2 }]
set east_column [expr { ($rows_east + [$core xMax]) / 2 }]
set middle [expr { ([$core xMin] + [$core xMax]) / 2 }]
set trunk_y [expr { [$core yMin] + round(8.0 * $dbu) }]

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

# A clock buffer at (x, y) in dbu, driven from net input; returns its output net
proc clock_buffer { name master x y input } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# Trunk stages of 400 um at most, from (x1, y1) up to the stage that ends at
# (x2, y2); returns the net at the far end
proc trunk_run { name input x1 y1 x2 y2 } {
  set step [expr { 400.0 * [[ord::get_db_tech] getDbUnitsPerMicron] }]
  set stages [expr { max(1, int(ceil(hypot($x2 - $x1, $y2 - $y1) / $step))) }]
  set net $input
  for { set i 1 } { $i <= $stages } { incr i } {
    set x [expr { round($x1 + ($x2 - $x1) * $i / double($stages)) }]
    set y [expr { round($y1 + ($y2 - $y1) * $i / double($stages)) }]
    set net [clock_buffer ${name}_$i sg13g2_buf_16 $x $y $net]
  }
  return $net
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The sinks are collected before the root buffer joins the port's net
set clock_port [$block findBTerm clk_core]
set port_net [$clock_port getNet]
set sinks [$port_net getITerms]
set pin_box [$clock_port getBBox]
set root_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set root [clock_buffer clock_root sg13g2_buf_16 $root_x $trunk_y $port_net]

# Along the south strip to each column, then up the column. A band node sits
# at the column's end of each channel.
set band_nodes {}
foreach side {west east} column [list $west_column $east_column] {
  set corner [trunk_run clock_trunk_${side}_south $root $root_x $trunk_y $column $trunk_y]
  set net $corner
  set y $trunk_y
  foreach band {0 1 2} channel_y $channel_middles {
    set net [trunk_run clock_trunk_${side}_$band $net $column $y $column $channel_y]
    dict set band_nodes $side $band $net
    set y $channel_y
  }
  dict set band_nodes $side south $corner
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Column taps at the middle of each band beside the rows, channel taps at
# both ends of each channel, and one tap in each half of the south strip
set taps {}
foreach band {0 1 2} bottom $band_bottoms top $band_tops channel_y $channel_middles {
  set band_y [expr { ($bottom + $top) / 2 }]
  dict set taps west_$band [clock_buffer clock_tap_west_$band sg13g2_buf_8 \
    $west_column $band_y [dict get $band_nodes west $band]]
  dict set taps east_$band [clock_buffer clock_tap_east_$band sg13g2_buf_8 \
    $east_column $band_y [dict get $band_nodes east $band]]
  dict set taps channel_${band}_west [clock_buffer clock_tap_channel_${band}_west sg13g2_buf_8 \
    [expr { $rows_west + round(20.0 * $dbu) }] $channel_y [dict get $band_nodes west $band]]
  dict set taps channel_${band}_east [clock_buffer clock_tap_channel_${band}_east sg13g2_buf_8 \
    [expr { $rows_east - round(20.0 * $dbu) }] $channel_y [dict get $band_nodes east $band]]
}
set south_y [expr { ([$core yMin] + [lindex $band_bottoms 0]) / 2 }]
dict set taps south_west [clock_buffer clock_tap_south_west sg13g2_buf_8 \
  [expr { ([$core xMin] + $middle) / 2 }] $south_y [dict get $band_nodes west south]]
dict set taps south_east [clock_buffer clock_tap_south_east sg13g2_buf_8 \
  [expr { ($middle + [$core xMax]) / 2 }] $south_y [dict get $band_nodes east south]]

# ----------------------------------------------------------------------------
# Macro branch
# ----------------------------------------------------------------------------

# The macros' clock pins hang on their own branch from the band node, above
# the register leaves, so that they are clocked ahead of the channel
# registers (clock_balance.tcl sets the lead). One driver per band and side
# sits in the channel at the macros' clock pins: the 512x64 pair on the west,
# the 512x32 pair on the east.
set macro_drivers {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set band [lsearch -exact $band_bottoms [$box yMin]]
  if { $band < 0 } {
    set band [lsearch -exact $band_tops [$box yMax]]
  }
  set side [expr { [$box xMin] == $rows_west ? "west" : "east" }]
  if { ![dict exists $macro_drivers $band,$side] } {
    set feed [clock_buffer clock_macro_feed_${band}_$side sg13g2_buf_8 \
      [expr { $side eq "west" ? $rows_west + round(40.0 * $dbu) : $rows_east - round(40.0 * $dbu) }] \
      [lindex $channel_middles $band] [dict get $band_nodes $side $band]]
    set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    foreach pin [[$inst getMaster] getMTerms] {
      if { [$pin getName] eq "A_CLK" } {
        set pin_x [expr { [$box xMin] + [[lindex [[lindex [$pin getMPins] 0] getGeometry] 0] xMin] }]
      }
    }
    dict set macro_drivers $band,$side [clock_buffer clock_macro_${band}_$side sg13g2_buf_8 \
      $pin_x [lindex $channel_middles $band] $feed]
  }
  $iterm disconnect
  $iterm connect [dict get $macro_drivers $band,$side]
}

# ----------------------------------------------------------------------------
# Register leaves
# ----------------------------------------------------------------------------

# Each register and clock gate goes to the tap of its region. Bands reach
# halfway into the gaps between them; the south strip lies below band 0.
foreach iterm $sinks {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { $y < [lindex $band_bottoms 0] } {
    set tap [expr { $x < $middle ? "south_west" : "south_east" }]
  } else {
    set band 0
    foreach upper {1 2} {
      if { 2 * $y > [lindex $band_tops [expr { $upper - 1 }]] + [lindex $band_bottoms $upper] } {
        set band $upper
      }
    }
    if { $x < $rows_west } {
      set tap west_$band
    } elseif { $x > $rows_east } {
      set tap east_$band
    } elseif { 2 * $x < $rows_west + $rows_east } {
      set tap channel_${band}_west
    } else {
      set tap channel_${band}_east
    }
  }
  $iterm disconnect
  $iterm connect [dict get $taps $tap]
}

# A region without registers keeps no tap
dict for {name net} $taps {
  if { [llength [$net getITerms]] == 1 } {
    set driver [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    dict unset taps $name
  }
}

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------

# The tree builder makes the leaf trees below the taps and below each clock
# gate, and the HCLK tree. Listed nets are not buffered again, so the trunk
# stays as built here.
set clock_nets [list [[[$block findBTerm HCLK] getNet] getName]]
dict for {name net} $taps {
  lappend clock_nets [$net getName]
}
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if { $gated ne "NULL" && [$gated getNet] ne "NULL" } {
    lappend clock_nets [[$gated getNet] getName]
  }
}
# Non-default rules on the tree's nets stop timing repair on this kit
# (ODB-0445), so none are applied.
set ::env(CTS_ARGS) [list -clk_nets [join $clock_nets] -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets -apply_ndr none]
utl::info FLW 981 "clk_core trunk with [dict size $taps] taps and [dict size $macro_drivers] macro drivers, [llength $clock_nets] nets for the tree builder"
