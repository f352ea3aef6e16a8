# ============================================================================
# clock_geometry.tcl   clock wires and clock cells for the layout pictures
# ============================================================================

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set dbu [expr { double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
set out [open $::env(LAYOUT_MARKS) w]

proc um { value } {
  return [format %.3f [expr { $value / $::dbu }]]
}

# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------

# A net that reaches a macro clock pin belongs to the macro branch. Nets
# with more wire than a leaf net needs count as trunk.
set trunk_length 300.0
set nets 0
set segments 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  incr nets
  set kind leaf
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] } {
      set kind macro
    } elseif { [$iterm isOutputSignal] } {
      set box [$inst getBBox]
      puts $out "cell [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
  }

  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  set lines {}
  set length 0
  while { 1 } {
    set opcode [$decoder next]
    if { $opcode == $::odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT] } {
      set last {}
    } elseif { $opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT] } {
      set point [lrange [$decoder getPoint] 0 1]
      if { [llength $last] } {
        lappend lines "[um [lindex $last 0]] [um [lindex $last 1]] [um [lindex $point 0]] [um [lindex $point 1]]"
        set length [expr { $length + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1]) }]
      }
      set last $point
    }
  }
  if { $kind ne "macro" && $length / $dbu >= $trunk_length } {
    set kind trunk
  }
  foreach line $lines {
    puts $out "$kind $line"
  }
  incr segments [llength $lines]
}
close $out
puts "clock_geometry: $nets clock nets, $segments wire segments in $::env(LAYOUT_MARKS)"
if { $nets == 0 || $segments == 0 } {
  puts "ERROR: no routed clock net in $::env(LAYOUT_ODB)"
  exit 1
}
