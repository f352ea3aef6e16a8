# ============================================================================
# check_fences.tcl   fence members and register port placement
# ============================================================================

# CHECK_ODB is the placed or final database, FENCE_ODB the database that
# global placement started from (fences.tcl removes the fences after it)

source [file join [file dirname [info script]] corners.tcl]
read_corner_liberty slow
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc verdict { ok item detail } {
  if { $ok } {
    puts [format "PASS  %-28s %s" $item $detail]
  } else {
    puts [format "FAIL  %-28s %s" $item $detail]
    incr ::failures
  }
}

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------

set fence_db [odb::dbDatabase_create]
odb::read_db $fence_db $::env(FENCE_ODB)
set fence_block [[$fence_db getChip] getBlock]
set regions [$fence_block getRegions]
if { [llength $regions] == 0 } {
  puts "FAIL  fences/found                 no fences in $::env(FENCE_ODB)"
  exit 1
}

# No two fences overlap
set overlaps {}
for { set i 0 } { $i < [llength $regions] } { incr i } {
  set region [lindex $regions $i]
  foreach other [lrange $regions [expr { $i + 1 }] end] {
    foreach box [$region getBoundaries] {
      foreach other_box [$other getBoundaries] {
        if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
             && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
          lappend overlaps "[$region getName] and [$other getName]"
        }
      }
    }
  }
}
verdict [expr { [llength $overlaps] == 0 }] fences/overlap \
  "[llength $regions] fences, [llength $overlaps] overlapping pairs [lrange $overlaps 0 4]"

# Every member stands in its own fence and in no other. Legalization and
# repair run after the fences end and moved members up to 18 um out of them
# on run M3, so a member may stand up to 30 um outside its own fence.
set margin [expr { round(30.0 * $dbu) }]
set strays {}
set members 0
foreach group [$fence_block getGroups] {
  set own [$group getRegion]
  if { $own eq "NULL" } {
    continue
  }
  foreach member [$group getInsts] {
    incr members
    set inst [$block findInst [$member getName]]
    if { $inst eq "NULL" } {
      lappend strays "[$member getName] of [$own getName] (not in the design)"
      continue
    }
    set cell [$inst getBBox]
    set inside 0
    foreach box [$own getBoundaries] {
      if { [$cell xMin] >= [$box xMin] - $margin && [$cell xMax] <= [$box xMax] + $margin
           && [$cell yMin] >= [$box yMin] - $margin && [$cell yMax] <= [$box yMax] + $margin } {
        set inside 1
      }
    }
    foreach region $regions {
      if { [$region getName] eq [$own getName] } {
        continue
      }
      foreach box [$region getBoundaries] {
        if { [$cell xMin] < [$box xMax] && [$box xMin] < [$cell xMax]
             && [$cell yMin] < [$box yMax] && [$box yMin] < [$cell yMax] } {
          set inside 0
        }
      }
    }
    if { !$inside } {
      lappend strays [format "%s of %s at (%.1f, %.1f) um" [$inst getName] [$own getName] \
        [expr { [$cell xMin] / double($dbu) }] [expr { [$cell yMin] / double($dbu) }]]
    }
  }
}
odb::dbDatabase_destroy $fence_db
verdict [expr { $members > 0 && [llength $strays] == 0 }] fences/members \
  "[llength $strays] of $members members outside their own fence: [join [lrange $strays 0 4] {; }]"

# ----------------------------------------------------------------------------
# Register port
# ----------------------------------------------------------------------------

# Every register that the port's decode and read mux take in stands west of
# the macro rows, whose east has only the strip's tracks for its read nets
set macro_west [[$block getCoreArea] xMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set macro_west [expr { min($macro_west, [[$inst getBBox] xMin]) }]
  }
}
set port_pins [get_pins u_ahb_regs.*/D -filter "full_name !~ u_ahb_regs.registers*"]
set read_registers 0
set east {}
foreach cell [get_fanin -to $port_pins -only_cells -flat] {
  set inst [sta::sta_to_db_inst $cell]
  if { $inst eq "NULL" || [$inst findITerm CLK] eq "NULL" } {
    continue
  }
  incr read_registers
  if { [[$inst getBBox] xMax] > $macro_west } {
    lappend east [format "%s at x %.1f um" [$inst getName] [expr { [[$inst getBBox] xMin] / double($dbu) }]]
  }
}
verdict [expr { $read_registers > 0 && [llength $east] == 0 }] port/west \
  [format "%d of %d port registers east of the macro rows (x %.1f um): %s" \
    [llength $east] $read_registers [expr { $macro_west / double($dbu) }] [join [lrange $east 0 4] {; }]]

if { $failures } {
  puts "FAIL  $failures fence and port checks"
  exit 1
}
puts "PASS  fence and port checks"
