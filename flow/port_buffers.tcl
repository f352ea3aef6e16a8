# ============================================================================
# port_buffers.tcl   one buffer at every port
# ============================================================================

# Timing repair removes port buffers that lie on its paths, and the flow's
# own port buffering covers inputs only, so run V2 reached its global routes
# with 137 ports wired straight to logic. Each port whose net reaches
# anything but one buffer gets a buffer beside its pin here, and its net is
# held, so that the repair after it may size that buffer but not remove it.
# The edits bypass the resizer, so a whole global routing and estimate must
# follow before any repair (EST-0104 otherwise).

proc port_is_buffered { net } {
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 } {
    return 0
  }
  set master [[lindex $iterms 0] getInst]
  return [string match sg13g2_buf_* [[$master getMaster] getName]]
}

proc port_buffers { cell } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set core [$block getCoreArea]
  set added 0

  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [port_is_buffered $net] } {
      $net setDoNotTouch 1
      continue
    }

    # The clock roots are buffered by the tree, and an unread input
    # (HTRANS[0]) meets no logic
    if { [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] == 0 } {
      continue
    }

    # Core side net takes every instance pin of the port net
    set name "port_buffer_$added"
    set inner [odb::dbNet_create $block "${name}_net"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }

    set buffer [odb::dbInst_create $block $master $name]
    if { [$bterm getIoType] eq "INPUT" } {
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm X] connect $net
    }

    # Beside the pin, inside the core
    set box [$bterm getBBox]
    set x [expr { max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin])) }]
    set y [expr { max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin])) }]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    $net setDoNotTouch 1
    incr added
  }

  global_connect
  utl::info FLW 1030 "Port buffers: $added added"
  return $added
}

proc port_buffers_missing { } {
  set missing 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [llength [$net getITerms]] > 0 && ![port_is_buffered $net] } {
      utl::warn FLW 1031 "Port [$bterm getName] has no buffer of its own"
      incr missing
    }
  }
  return $missing
}
