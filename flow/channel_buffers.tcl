# ============================================================================
# channel_buffers.tcl   column buffers out of the channels
# ============================================================================

# Repair places its buffers along Steiner trees that ignore the macro rows,
# and many land in a channel whose cells the net never reaches. The net then
# enters the channel and leaves it again through the mouths, the narrowest
# part of the routing, or crosses a row. At global routing of the equal
# channels, 368 of the 855 nets through channel 0's west mouth reached only
# buffers inside it. A buffer whose tree of buffers has no pin in the
# buffer's own channel moves to the nearer column, level with where it
# stood, and the detailed placer then legalizes it.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Rows and channels
set rows_west [[$block getCoreArea] xMax]
set rows_east [[$block getCoreArea] xMin]
set edges {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set rows_west [expr { min($rows_west, [$box xMin]) }]
    set rows_east [expr { max($rows_east, [$box xMax]) }]
    lappend edges [$box yMin] [$box yMax]
  }
}
set edges [lsort -integer -unique $edges]
set channels {}
foreach k {0 1 2} {
  lappend channels [list [lindex $edges [expr { 4 * $k + 1 }]] [lindex $edges [expr { 4 * $k + 2 }]]]
}

# Channel index of a point, or -1
proc ::channel_of { x y channels west east } {
  if { $x <= $west || $x >= $east } {
    return -1
  }
  set k 0
  foreach channel $channels {
    lassign $channel low high
    if { $y > $low && $y < $high } {
      return $k
    }
    incr k
  }
  return -1
}

proc ::is_buffer { inst } {
  return [expr { [string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isFixed] }]
}

# Side of a pin: the west or east column, channel k, or other (the south
# strip, a port, or a gap between bands). A macro pin belongs to the channel
# that it faces, the nearest one.
proc ::pin_side { iterm west east channels } {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    lassign [$iterm getAvgXY] ok x y
    set best ""
    set k 0
    foreach channel $channels {
      lassign $channel low high
      set away [expr { $y < $low ? $low - $y : ($y > $high ? $y - $high : 0) }]
      if { $best eq "" || $away < $best } {
        set best $away
        set side c$k
      }
      incr k
    }
    return $side
  }
  lassign [$inst getLocation] x y
  if { $x < $west } {
    return west
  } elseif { $x > $east } {
    return east
  }
  set k [::channel_of $x $y $channels $west $east]
  return [expr { $k < 0 ? "other" : "c$k" }]
}

# A repaired net is a tree of buffers below one driver. Each tree is walked
# once from its driver, collecting its buffers and the sides of its real pins.
proc ::buffer_tree { net west east channels } {
  set buffers {}
  set sides {}
  set pending [list $net]
  while { [llength $pending] } {
    set pending [lassign $pending net]
    if { [llength [$net getBTerms]] } {
      dict set sides other 1
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] } {
        if { ![::is_buffer $inst] } {
          dict set sides [::pin_side $iterm $west $east $channels] 1
        }
        continue
      }
      if { [::is_buffer $inst] } {
        set output [[$inst findITerm X] getNet]
        if { $output ne "NULL" && [lsearch -exact $buffers $inst] < 0 } {
          lappend buffers $inst
          lappend pending $output
        }
      } else {
        dict set sides [::pin_side $iterm $west $east $channels] 1
      }
    }
  }
  return [list $buffers $sides]
}

set moved 0
set step [expr { round(10.0 * $dbu) }]
set middle [expr { ($rows_west + $rows_east) / 2 }]
set done {}
foreach inst [$block getInsts] {
  if { ![::is_buffer $inst] || [dict exists $done $inst] } {
    continue
  }
  lassign [$inst getLocation] x y
  if { [::channel_of $x $y $channels $rows_west $rows_east] < 0 } {
    continue
  }
  set input [$inst findITerm A]
  if { [$input getNet] eq "NULL" || [[$input getNet] getSigType] eq "CLOCK" } {
    continue
  }

  # Up to the tree's driver
  set net [$input getNet]
  for { set depth 0 } { $depth < 200 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![::is_buffer [$driver getInst]] } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  lassign [::buffer_tree $net $rows_west $rows_east $channels] buffers sides
  foreach buffer $buffers {
    dict set done $buffer 1
    lassign [$buffer getLocation] bx by
    set k [::channel_of $bx $by $channels $rows_west $rows_east]
    if { $k < 0 || [dict exists $sides c$k] } {
      continue
    }
    if { $bx < $middle } {
      $buffer setLocation [expr { $rows_west - $step - [[$buffer getMaster] getWidth] }] $by
    } else {
      $buffer setLocation [expr { $rows_east + $step }] $by
    }
    incr moved
  }
}
utl::info FLW 975 "$moved buffers moved from channels that their nets do not reach to the columns"
