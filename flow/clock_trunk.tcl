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

# The tap region of a point (dbu): the south strip's halves, and in each band
# the west column, the channel's halves and the east column. Bands reach
# halfway into the gaps between them.
set regions [dict create bottoms $band_bottoms tops $band_tops \
  west $rows_west east $rows_east middle $middle]
proc ::clock_region { x y regions } {
  set bottoms [dict get $regions bottoms]
  set tops [dict get $regions tops]
  if { $y < [lindex $bottoms 0] } {
    return [expr { $x < [dict get $regions middle] ? "south_west" : "south_east" }]
  }
  set band 0
  foreach upper {1 2} {
    if { 2 * $y > [lindex $tops [expr { $upper - 1 }]] + [lindex $bottoms $upper] } {
      set band $upper
    }
  }
  set west [dict get $regions west]
  set east [dict get $regions east]
  if { $x < $west } {
    return west_$band
  } elseif { $x > $east } {
    return east_$band
  } elseif { 2 * $x < $west + $east } {
    return channel_${band}_west
  }
  return channel_${band}_east
}

# ----------------------------------------------------------------------------
# Clock gates over several regions
# ----------------------------------------------------------------------------

# A clock gate whose registers the placer spread over several bands (or a
# band and the south strip), or over more than 650 um of one band, gets a
# copy for each further band, or each further tap region of a band so
# spread, with the same enables and clock and the registers there. Left
# whole, the tree builder clones such a gate itself and leaves the clone's
# clock input unconnected (seen on the realigners' held-data gates of panels
# 0 and 2, whose registers spanned 1,900 um: 155 registers without a clock).
# Each gate sits at the middle of its registers. Gates within one band's
# reach stay whole, so that the taps keep few groups to balance.
set gate_copies 0
set gate_reach [expr { round(650.0 * $dbu) }]
foreach inst [$block getInsts] {
  set gclk [$inst findITerm GCLK]
  if { $gclk eq "NULL" || [$gclk getNet] eq "NULL" } {
    continue
  }
  set net [$gclk getNet]
  set bands {}
  foreach iterm [$net getITerms] {
    if { $iterm eq $gclk } {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set region [::clock_region $x [expr { ([$box yMin] + [$box yMax]) / 2 }] $regions]
    set band [expr { [regexp {([0-9])} $region -> digit] ? $digit : "south" }]
    dict lappend bands $band [list $region $x $iterm]
  }
  set groups {}
  dict for {band members} $bands {
    set xs [lmap member $members { lindex $member 1 }]
    set split [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $gate_reach }]
    foreach member $members {
      dict lappend groups [expr { $split ? [lindex $member 0] : "band_$band" }] [lindex $member 2]
    }
  }
  if { [dict size $groups] < 2 } {
    continue
  }
  set keep ""
  dict for {region iterms} $groups {
    if { $keep eq "" || [llength $iterms] > [llength [dict get $groups $keep]] } {
      set keep $region
    }
  }
  dict for {region iterms} $groups {
    set sx 0
    set sy 0
    foreach iterm $iterms {
      set box [[$iterm getInst] getBBox]
      incr sx [expr { ([$box xMin] + [$box xMax]) / 2 }]
      incr sy [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    set x [expr { $sx / [llength $iterms] }]
    set y [expr { $sy / [llength $iterms] }]
    if { $region eq $keep } {
      $inst setLocation $x $y
      continue
    }
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$region"]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    foreach term [$inst getITerms] {
      if { [$term isInputSignal] && [$term getNet] ne "NULL" } {
        [$copy findITerm [[$term getMTerm] getName]] connect [$term getNet]
      }
    }
    set output [odb::dbNet_create $block "[$net getName]_$region"]
    $output setSigType CLOCK
    [$copy findITerm GCLK] connect $output
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output
    }
    incr gate_copies
  }
}
utl::info FLW 982 "$gate_copies clock gate copies for registers in further tap regions"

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

# Trunk stages of 650 um at most, from (x1, y1) up to the stage that ends at
# (x2, y2); returns the net at the far end. Stages of 400 um put channel 2
# 1.36 ns down the trunk at the slow corner, 0.15 ns a stage, and made it the
# latest tap; a buf_16 over 650 um of Metal3 adds about 0.1 ns of wire delay
# and keeps the slew near 0.2 ns.
proc trunk_run { name input x1 y1 x2 y2 } {
  set step [expr { 650.0 * [[ord::get_db_tech] getDbUnitsPerMicron] }]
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
  set tap [::clock_region [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }] $regions]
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
# HCLK
# ----------------------------------------------------------------------------

# The register port lies in the south strip, and the configuration copies
# follow their users into band 0's columns and channel. Built by the tree
# builder from the port, HCLK's tree ran straight across band 0's bottom row,
# where no vertical track exists. It gets the same shape as clk_core's: a
# trunk along the south strip and up the columns, and a tap in each region
# that holds its registers, at the clk_core tap's place.
set hclk_net [[$block findBTerm HCLK] getNet]
set hclk_groups {}
foreach iterm [$hclk_net getITerms] {
  set box [[$iterm getInst] getBBox]
  dict lappend hclk_groups [::clock_region [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }] $regions] $iterm
}
set pin_box [[$block findBTerm HCLK] getBBox]
set hclk_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set hclk_y [expr { $trunk_y + round(16.0 * $dbu) }]
set hclk_root [clock_buffer clock_hclk_root sg13g2_buf_16 $hclk_x $hclk_y $hclk_net]
set hclk_taps {}
set hclk_columns {}
dict for {region iterms} $hclk_groups {
  if { [string match south_* $region] } {
    set x [expr { $region eq "south_west" ? ([$core xMin] + $middle) / 2 : ($middle + [$core xMax]) / 2 }]
    set y [expr { ([$core yMin] + [lindex $band_bottoms 0]) / 2 + round(16.0 * $dbu) }]
    set feed [trunk_run clock_hclk_trunk_$region $hclk_root $hclk_x $hclk_y $x $hclk_y]
  } else {
    regexp {([0-9])} $region -> band
    set channel_y [lindex $channel_middles $band]
    if { [string match west_* $region] || [string match *_west $region] } {
      set column $west_column
    } else {
      set column $east_column
    }
    if { ![dict exists $hclk_columns $column] } {
      dict set hclk_columns $column [trunk_run clock_hclk_trunk_[expr { $column == $west_column ? "west" : "east" }] \
        $hclk_root $hclk_x $hclk_y $column $hclk_y]
    }
    set south [dict get $hclk_columns $column]
    set feed [trunk_run clock_hclk_trunk_${region}_up $south $column $hclk_y \
      [expr { $column + round(16.0 * $dbu) }] $channel_y]
    set band_y [expr { ([lindex $band_bottoms $band] + [lindex $band_tops $band]) / 2 }]
    switch -glob $region {
      west_* { set x $west_column; set y $band_y }
      east_* { set x $east_column; set y $band_y }
      *_west { set x [expr { $rows_west + round(40.0 * $dbu) }]; set y $channel_y }
      default { set x [expr { $rows_east - round(40.0 * $dbu) }]; set y $channel_y }
    }
  }
  set tap [clock_buffer clock_hclk_tap_$region sg13g2_buf_8 $x [expr { $y + round(16.0 * $dbu) }] $feed]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap
  }
  dict set hclk_taps $region $tap
}

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------

# The tree builder makes the leaf trees below the taps and below each clock
# gate, and the HCLK tree. Listed nets are not buffered again, so the trunk
# stays as built here.
set clock_nets {}
foreach net [concat [dict values $taps] [dict values $hclk_taps]] {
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
utl::info FLW 981 "clk_core trunk with [dict size $taps] taps and [dict size $macro_drivers] macro drivers, HCLK trunk with [dict size $hclk_taps] taps, [llength $clock_nets] nets for the tree builder"
