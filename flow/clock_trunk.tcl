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

# Middle of the instances of some pins (dbu)
proc ::clock_centre { iterms } {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set sx [expr { $sx + ([$box xMin] + [$box xMax]) / 2 }]
    set sy [expr { $sy + ([$box yMin] + [$box yMax]) / 2 }]
  }
  set count [llength $iterms]
  return [list [expr { round($sx / $count) }] [expr { round($sy / $count) }]]
}

# Items {x y iterm} split into groups of at most size, and of at most span
# (dbu) across their box if given, halving along the longer side of the box
proc ::clock_split { items size { span 0 } } {
  set count [llength $items]
  if { $count <= 1 } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { $count <= $size && ($span == 0 || $width + $height <= $span) } {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr { $width >= $height ? 0 : 1 }] $items]
  set groups [expr { max(2, ($count + $size - 1) / $size) }]
  set cut [expr { round(double($count) * ($groups / 2) / $groups) }]
  return [concat [::clock_split [lrange $sorted 0 [expr { $cut - 1 }]] $size $span] \
    [::clock_split [lrange $sorted $cut end] $size $span]]
}

# A copy of a clock gate, with the same clock and enables, at the middle of
# the given registers, which move to its output
proc ::clock_gate_copy { inst suffix iterms } {
  set block [ord::get_db_block]
  set net [[$inst findITerm GCLK] getNet]
  set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$suffix"]
  $copy setLocation {*}[::clock_centre $iterms]
  $copy setPlacementStatus PLACED
  foreach term [$inst getITerms] {
    if { [$term isInputSignal] && [$term getNet] ne "NULL" } {
      [$copy findITerm [[$term getMTerm] getName]] connect [$term getNet]
    }
  }
  set output [odb::dbNet_create $block "[$net getName]_$suffix"]
  $output setSigType CLOCK
  [$copy findITerm GCLK] connect $output
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  return $copy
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
    if { $region eq $keep } {
      $inst setLocation {*}[::clock_centre $iterms]
    } else {
      ::clock_gate_copy $inst $region $iterms
      incr gate_copies
    }
  }
}
utl::info FLW 982 "$gate_copies clock gate copies for registers in further tap regions"

# A gate with more than 64 registers gets a copy for each further 64, so
# that every gated tree is the gate, one buffer beside it and one level of
# leaf buffers. The 96-register gates of panel 1's pixel FIFO took a third
# level, 0.15 ns later than the rest. Every gate then sits at the middle of
# its registers.
set gate_parts 0
foreach inst [$block getInsts] {
  set gclk [$inst findITerm GCLK]
  if { $gclk eq "NULL" || [$gclk getNet] eq "NULL" } {
    continue
  }
  set loads [lmap iterm [[$gclk getNet] getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
  if { [llength $loads] == 0 } {
    continue
  }
  set items [lmap iterm $loads { list {*}[::clock_centre [list $iterm]] $iterm }]
  set groups [::clock_split $items 64]
  foreach group [lrange $groups 1 end] {
    incr gate_parts
    ::clock_gate_copy $inst part_$gate_parts [lmap item $group { lindex $item 2 }]
  }
  $inst setLocation {*}[::clock_centre [lmap item [lindex $groups 0] { lindex $item 2 }]]
}
utl::info FLW 983 "$gate_parts clock gate copies for groups over 64 registers"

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

# Along the south strip to each column, then up the column beside the macro
# rows, which is the shortest way into the channels. A band node sits at the
# channel's mouth, and its taps hang on a branch buffer beside it, so that
# each trunk stage drives little more than its own wire: with the taps on the
# trunk net, a stage with a channel tap 730 um away took 0.37 ns. Band 2's
# node ends the trunk, so its taps hang on the node itself, which saves the
# branch's 0.14 ns in the band furthest from the root.
#
# The trunk reaches band 0 and the south strip 0.58 and 0.81 ns before band
# 2 at the slow corner. Their taps and band 0's macro drivers are fed later
# through trunk buffers and wire rather than delay gates, because routed
# wire is faster than its estimate and delay gates are not: on run R1's
# routed layout the delayed groups came 0.2 ns after band 2's. The feed
# rises 300 um up the column and returns, which clocks band 0's macros
# about as late as band 1's. Band 1 keeps its branch, because its column
# holds groups as late as band 2's.
#
# Every register must follow the macros by the lead, and a macro branch can
# only be delayed, so the latest macros set the registers' latency. Band 2's
# macro drivers, the furthest from the root, therefore sit beside the last
# trunk stage and share its input (behind the node they held every register
# at 2.46 ns or later on run S6's placement). The drivers of bands 0 and 1
# sit at the macros' clock pins.
set spine_offset [expr { round(40.0 * $dbu) }]
set trunk_nodes {}
set band_nodes {}
set macro_nodes {}
foreach side {west east} column [list [expr { $rows_west - $spine_offset }] [expr { $rows_east + $spine_offset }]] {
  set corner [trunk_run clock_trunk_${side}_south $root $root_x $trunk_y $column $trunk_y]
  set net $corner
  set y $trunk_y
  set inward [expr { $side eq "west" ? round(10.0 * $dbu) : -round(10.0 * $dbu) }]
  foreach band {0 1 2} channel_y $channel_middles {
    set net [trunk_run clock_trunk_${side}_$band $net $column $y $column $channel_y]
    dict set trunk_nodes $side $band $net
    if { $band == 1 } {
      set branch [clock_buffer clock_branch_${side}_$band sg13g2_buf_16 [expr { $column - $inward }] $channel_y $net]
      dict set band_nodes $side $band $branch
      dict set macro_nodes $side $band [list $branch]
    } elseif { $band == 2 } {
      set stage [[$net getFirstOutput] getInst]
      dict set band_nodes $side $band $net
      dict set macro_nodes $side $band [list [[$stage findITerm A] getNet] [expr { $column + $inward }] $channel_y]
    }
    set y $channel_y
  }

  # Tap feeds of band 0 and the south strip
  set x [expr { $column - 2 * $inward }]
  set y0 [lindex $channel_middles 0]
  set rise [clock_buffer clock_band_${side}_0_up sg13g2_buf_16 $x [expr { $y0 + round(300.0 * $dbu) }] \
    [dict get $trunk_nodes $side 0]]
  dict set band_nodes $side 0 [clock_buffer clock_band_${side}_0 sg13g2_buf_16 $x $y0 $rise]
  dict set macro_nodes $side 0 [list [dict get $band_nodes $side 0]]
  dict set band_nodes $side south [clock_buffer clock_band_${side}_south sg13g2_buf_16 $x \
    [expr { $trunk_y + round(20.0 * $dbu) }] [dict get $band_nodes $side 0]]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Registers and clock gates by tap region
set region_sinks {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  lassign [::clock_centre [list $iterm]] x y
  dict lappend region_sinks [::clock_region $x $y $regions] $iterm
}

# One tap in each region that holds sinks, at their middle, fed from the
# band node of its side (the corner node for the south strip)
set taps {}
dict for {region iterms} $region_sinks {
  set side [expr { [string match *west* $region] ? "west" : "east" }]
  set band [expr { [regexp {([0-9])} $region -> digit] ? $digit : "south" }]
  lassign [::clock_centre $iterms] x y
  dict set taps $region [clock_buffer clock_tap_$region sg13g2_buf_16 $x $y \
    [dict get $band_nodes $side $band]]
}

# ----------------------------------------------------------------------------
# Macro branch
# ----------------------------------------------------------------------------

# The macros' clock pins hang on their own branch from the trunk, above the
# register leaves, so that they are clocked ahead of the channel registers
# (clock_balance.tcl sets the lead). One driver per band and side clocks
# the 512x64 pair on the west and the 512x32 pair on the east. It sits in
# the channel at their clock pins in bands 0 and 1, and beside the trunk in
# band 2. The driver has no feed buffer ahead of it: with one, band 2's west
# macros led their channel registers by only 0.55 ns once the register trees
# were built here.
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
    lassign [dict get $macro_nodes $side $band] feed x y
    if { $x eq "" } {
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      foreach pin [[$inst getMaster] getMTerms] {
        if { [$pin getName] eq "A_CLK" } {
          set x [expr { [$box xMin] + [[lindex [[lindex [$pin getMPins] 0] getGeometry] 0] xMin] }]
        }
      }
      set y [lindex $channel_middles $band]
    }
    dict set macro_drivers $band,$side [clock_buffer clock_macro_${band}_$side sg13g2_buf_16 $x $y $feed]
  }
  $iterm disconnect
  $iterm connect [dict get $macro_drivers $band,$side]
}

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------

# The tree builder's binary trees took 8 to 9 levels of sg13g2_buf_16 below
# a column tap and 3 to 4 below each clock gate, about 0.12 ns a level at the
# slow corner, and put the gated registers 0.2 to 0.45 ns after the ungated
# ones of their tap. The trees below the taps are therefore built here, eight
# loads to a buffer, which is the Liberty fanout limit.

# Buffers the load pins a level at a time, eight to a buffer at the middle
# of its loads, until at most top inputs remain or depth levels are built;
# returns those inputs. The loads of a first-level buffer lie within
# leaf_span (dbu) if given.
proc ::clock_levels { name iterms top cell { leaf_span 0 } { depth 0 } } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set items [lmap iterm $iterms { list {*}[::clock_centre [list $iterm]] $iterm }]
  set level 0
  while { [llength $items] > $top && ($depth == 0 || $level < $depth) } {
    set next {}
    set index 0
    foreach group [::clock_split $items 8 [expr { $level == 0 ? $leaf_span : 0 }]] {
      set loads [lmap item $group { lindex $item 2 }]
      lassign [::clock_centre $loads] x y
      set inst [odb::dbInst_create $block $master ${name}_${level}_$index]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_${level}_${index}_out]
      $output setSigType CLOCK
      [$inst findITerm X] connect $output
      foreach load $loads {
        $load disconnect
        $load connect $output
      }
      lappend next [list $x $y [$inst findITerm A]]
      incr index
    }
    set items $next
    set master [[ord::get_db] findMaster sg13g2_buf_16]
    incr level
  }
  return [lmap item $items { lindex $item 2 }]
}

# A leaf buffer of ungated registers takes those within 100 um (width and
# height of their box): leaves of eight registers 370 um apart in the sparse
# south strip came 0.1 ns after their neighbours. Gated trees keep full
# leaves, because a ninth leaf below a gate takes a further level.
set leaf_span [expr { round(100.0 * $dbu) }]

# Below each tap: the ungated registers behind one root, so that the balance
# can delay them at one pin, and the clock gates fed directly or through one
# level of feeders. Every gated tree has two levels, a buffer beside the
# gate, because the gate's drive is 1, and the leaf buffers, however few its
# registers. Copies of a gate for one to eight registers in a further
# region otherwise had four or five delay gates on their path, and on run
# S6's global routes one such register came 0.32 ns after the balance's
# target.
set gate_count 0
dict for {region iterms} $region_sinks {
  set registers {}
  set gates {}
  foreach iterm $iterms {
    if { [[$iterm getInst] findITerm GCLK] ne "NULL" } {
      lappend gates $iterm
    } else {
      lappend registers $iterm
    }
  }
  set inputs {}
  if { [llength $registers] } {
    set inputs [::clock_levels clock_leaf_$region $registers 1 sg13g2_buf_8 $leaf_span]
  }
  foreach gate_clock $gates {
    set gate [$gate_clock getInst]
    set gated [[$gate findITerm GCLK] getNet]
    set loads [lmap iterm [$gated getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
    if { [llength $loads] == 0 } {
      continue
    }
    lassign [$gate getLocation] x y
    set first [::clock_levels clock_gated_$gate_count $loads 0 sg13g2_buf_8 0 2]
    $first disconnect
    $first connect $gated
    if { [string match clock_gated_* [[$first getInst] getName]] } {
      [$first getInst] setLocation [expr { $x + round(6.0 * $dbu) }] $y
    }
    incr gate_count
  }
  set room [expr { 8 - [llength $inputs] }]
  lappend inputs {*}[::clock_levels clock_feed_$region $gates $room sg13g2_buf_16]
  set tap_net [dict get $taps $region]
  foreach iterm $inputs {
    $iterm disconnect
    $iterm connect $tap_net
  }
}

# ----------------------------------------------------------------------------
# HCLK
# ----------------------------------------------------------------------------

# The register port lies in the south strip, and the configuration copies
# follow their users into band 0's columns and channel. Built by the tree
# builder from the port, HCLK's tree ran straight across band 0's bottom row,
# where no vertical track exists. It gets the same shape as clk_core's: a
# trunk along the south strip and up the middle of each column, and a tap
# in each region that holds its registers, at the band's middle in a column
# or 40 um into a channel.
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
# Tree builder
# ----------------------------------------------------------------------------

# The tree builder makes HCLK's leaf trees below its taps, and below any
# clock gate on them. Listed nets are not buffered again, so the trunks
# stay as built here.
set clock_nets [lmap net [dict values $hclk_taps] { $net getName }]
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if { $gated ne "NULL" && [$gated getNet] ne "NULL"
       && [[$inst findITerm CLK] getNet] in [dict values $hclk_taps] } {
    lappend clock_nets [[$gated getNet] getName]
  }
}
# Non-default rules on the tree's nets stop timing repair on this kit
# (ODB-0445), so none are applied.
set ::env(CTS_ARGS) [list -clk_nets [join $clock_nets] -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets -apply_ndr none]
utl::info FLW 981 "clk_core trunk with [dict size $taps] taps, $gate_count gated trees and [dict size $macro_drivers] macro drivers, HCLK trunk with [dict size $hclk_taps] taps, [llength $clock_nets] nets for the tree builder"
