# ============================================================================
# fanout_trees.tcl   feed channels through their mouths
# ============================================================================

# The macro rows block Metal2 to Metal4 and leave no vertical track, so a
# net whose loads lie in more than one channel, or in a channel and the south
# strip, must run up a column and enter each channel from its end. Buffering
# along Steiner trees puts buffers across the rows instead, and about 300
# nets crossed a row at global routing. Such nets get trees here: each
# channel's loads hang on a buffer at the channel's nearer mouth, the mouths
# and column loads hang on buffers in their column, and no buffer drives
# more than the Liberty fanout of 8.

set ::tree_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set ::tree_fanout 8
# Names go on from an earlier call in the same session
if { ![info exists ::tree_count] } {
  set ::tree_count 0
}
set first_count $::tree_count

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

set ::rows_west [$core xMax]
set ::rows_east [$core xMin]
set bottoms {}
set tops {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set ::rows_west [expr { min($::rows_west, [$box xMin]) }]
  set ::rows_east [expr { max($::rows_east, [$box xMax]) }]
  if { [$inst getOrient] eq "MX" } {
    lappend bottoms [$box yMin] [$box yMax]
  } else {
    lappend tops [$box yMin] [$box yMax]
  }
}
set bottoms [lsort -integer -unique $bottoms]
set tops [lsort -integer -unique $tops]
set ::south_top [lindex $bottoms 0]
# Channel k lies between the top of bottom row k and the foot of top row k
set ::channels {}
foreach k {0 1 2} {
  lappend ::channels [list [lindex $bottoms [expr { 2 * $k + 1 }]] [lindex $tops [expr { 2 * $k }]]]
}
set ::mouth_west [expr { $::rows_west - round(20.0 * $dbu) }]
set ::mouth_east [expr { $::rows_east + round(20.0 * $dbu) }]
set ::middle [expr { ($::rows_west + $::rows_east) / 2 }]
set ::level_margin [expr { round(20.0 * $dbu) }]

# Region of a point: W or E column, S strip or channel C0 to C2. A macro pin
# belongs to the channel that it faces, the nearest one.
proc region_of { x y } {
  if { $x < $::rows_west } {
    return W
  }
  if { $x > $::rows_east } {
    return E
  }
  if { $y < $::south_top } {
    return S
  }
  set nearest S
  set distance [expr { $y - $::south_top }]
  set k 0
  foreach channel $::channels {
    lassign $channel low high
    set away [expr { $y < $low ? $low - $y : ($y > $high ? $y - $high : 0) }]
    if { $away < $distance } {
      set nearest C$k
      set distance $away
    }
    incr k
  }
  return $nearest
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# A load is {iterm x y}. A buffer at (x, y) drives the loads; its input is
# returned as a load of the level above.
proc drive_loads { loads x y } {
  set block [ord::get_db_block]
  set name "feed_[incr ::tree_count]"
  set inst [odb::dbInst_create $block $::tree_buffer $name]
  set output [odb::dbNet_create $block ${name}_out]
  $inst setLocation [expr { round($x) }] [expr { round($y) }]
  $inst setPlacementStatus PLACED
  foreach load $loads {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm X] connect $output
  return [list [$inst findITerm A] $x $y]
}

proc middle_of { loads index } {
  set values [lmap load $loads { lindex $load $index }]
  return [expr { ([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0 }]
}

# Groups of at most the fanout, each contiguous in place, by bisection along
# the wider side, or along y alone for a column
proc group_loads { loads only_y } {
  if { [llength $loads] <= $::tree_fanout } {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set dx [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set dy [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $only_y || $dy > $dx ? 2 : 1 }]
  set sorted [lsort -real -index $axis $loads]
  set half [expr { [llength $sorted] / 2 }]
  set groups {}
  foreach part [list [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]] {
    lappend groups {*}[group_loads $part $only_y]
  }
  return $groups
}

# Levels of buffers over loads of one region until at most the fanout remain.
# In a column the buffers keep the column's x.
proc reduce_loads { loads column_x } {
  while { [llength $loads] > $::tree_fanout } {
    set next {}
    foreach group [group_loads $loads [expr { $column_x ne "" }]] {
      set x [expr { $column_x ne "" ? $column_x : [middle_of $group 1] }]
      lappend next [drive_loads $group $x [middle_of $group 2]]
    }
    set loads $next
  }
  return $loads
}

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

set clock_pins {CLK GATE_N A_CLK A_BIST_CLK}
set rebuilt 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || [$net isSpecial] } {
    continue
  }

  # Driver and loads, with their regions
  set driver_region ""
  set loads {}
  set clocked 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      lassign [[$iterm getInst] getLocation] x y
    }
    if { [[$iterm getMTerm] getName] in $clock_pins } {
      set clocked 1
    }
    if { [$iterm isOutputSignal] } {
      set driver_region [region_of $x $y]
      set driver_y $y
    } elseif { [$iterm isInputSignal] } {
      lappend loads [list $iterm $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    if { [$bterm getIoType] eq "INPUT" } {
      set driver_region [region_of [$box xMin] [$box yMin]]
      set driver_y [$box yMin]
    }
  }
  if { $clocked || $driver_region eq "" || [llength $loads] == 0 } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" && [regexp {^(clkbuf|clkload|clock_)} [[$driver getInst] getName]] } {
    continue
  }

  # Loads by region; a net is rebuilt when a load sits in a channel other
  # than the driver's, or in the south strip with the driver in a channel.
  # The columns run down to the strip with no row between, so a column's
  # net reaches the strip without a feed. Fed anyway, run F2 had 385 feeds
  # standing in the strip at the two mouths, 259 of them at the east mouth
  # where its detailed routing stalled.
  set by_region {}
  foreach load $loads {
    dict lappend by_region [region_of [lindex $load 1] [lindex $load 2]] $load
  }
  #
  # A column's driver level with a channel reaches that channel's loads
  # straight through its mouth, so those loads alone need no feed. On run
  # M1's global routes 418 of 2,273 feeds served nets whose loads all lay
  # within 100 um of their driver, and on run M1p, whose feeds were spread
  # from the mouths, four of them stood in the pointer path of panel 1's
  # read requester beside channel 1's east mouth (-1.44 ns).
  set apart 0
  dict for {region members} $by_region {
    if { $region in {C0 C1 C2} && $region ne $driver_region } {
      lassign [lindex $::channels [string index $region 1]] low high
      if { $driver_region ni {W E} || $driver_y < $low - $::level_margin || $driver_y > $high + $::level_margin } {
        set apart 1
      }
    }
    if { $region eq "S" && $driver_region in {C0 C1 C2} } {
      set apart 1
    }
  }
  if { !$apart } {
    continue
  }
  incr rebuilt

  # Each region's tree; a channel's or the strip's root moves to a mouth
  set west {}
  set east {}
  set local {}
  dict for {region members} $by_region {
    if { $region eq "W" } {
      lappend west {*}$members
    } elseif { $region eq "E" } {
      lappend east {*}$members
    } elseif { $region eq $driver_region || ($region eq "S" && $driver_region in {W E}) } {
      lappend local {*}[reduce_loads $members ""]
    } else {
      set roots [reduce_loads $members ""]
      set y [middle_of $members 2]
      set side [expr { [middle_of $members 1] < $::middle ? "W" : "E" }]
      if { $driver_region in {W E} } {
        set side $driver_region
      }
      if { $side eq "W" } {
        lappend west [drive_loads $roots $::mouth_west $y]
      } else {
        lappend east [drive_loads $roots $::mouth_east $y]
      }
    }
  }

  # Columns, each in its own x; what remains hangs on the driver
  set top $local
  if { [llength $west] } {
    lappend top {*}[reduce_loads $west [expr { $driver_region eq "W" ? "" : $::mouth_west }]]
  }
  if { [llength $east] } {
    lappend top {*}[reduce_loads $east [expr { $driver_region eq "E" ? "" : $::mouth_east }]]
  }
  foreach load $top {
    [lindex $load 0] connect $net
  }
}
utl::info FLW 991 "[expr { $::tree_count - $first_count }] buffers feed $rebuilt nets through the columns"
