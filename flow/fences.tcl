# ============================================================================
# fences.tcl   end the fences, pull capture registers to their pins
# ============================================================================

set block [ord::get_db_block]

# Held nets back to design repair
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } {
    $net setDoNotTouch 0
  }
}

# Input buffers
# The flow's port buffering skips every net that is held, so the ports
# into the fences (the register port, the stream controls) get theirs here
buffer_ports -inputs

# Clear copies back to legalisation
foreach inst $::clear_copies {
  $inst setPlacementStatus PLACED
}

# Buffers from timing repair and the clock tree join no group, and the
# detailed placer would push them out of every fence, so the fences end here
# with the members where global placement put them.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Read capture registers
# ----------------------------------------------------------------------------

# A macro's data outputs may drive 64 fF, about 200 um of channel wire, and
# the read path has no time for a buffer. Global placement pulled some
# capture registers up to 345 um away towards their loads (slot 1's
# read_data[27] on run D3, 109 fF), so each register that a data output
# drives alone is put 8 um into the channel from its pin, and legalization
# places it from there.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set offset [expr { round(8.0 * $dbu) }]
set pulled 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL" } {
      continue
    }
    set loads [lmap load [$net getITerms] { expr { $load eq $iterm ? [continue] : $load } }]
    if { [llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL"
         || [[[lindex $loads 0] getMTerm] getName] ne "D" } {
      continue
    }
    set register [[lindex $loads 0] getInst]
    set pin [$iterm getBBox]
    set box [$inst getBBox]
    set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    if { [$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax] } {
      set y [expr { [$box yMin] - $offset - [[$register getMaster] getHeight] }]
    } else {
      set y [expr { [$box yMax] + $offset }]
    }
    $register setLocation $x $y
    incr pulled
  }
}
utl::info FLW 989 "$pulled read capture registers placed at their macro pins"
