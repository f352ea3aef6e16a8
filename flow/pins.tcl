# ============================================================================
# pins.tcl   signal pins by interface and edge
# ============================================================================

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

# Bands, from the macro rows: band p spans the bottom of its flipped row to
# the top of the row above it
set bottoms {}
set tops {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] eq "MX" } {
    lappend bottoms [expr { [$box yMin] / double($dbu) }]
  } else {
    lappend tops [expr { [$box yMax] / double($dbu) }]
  }
}
set bottoms [lsort -unique -real $bottoms]
set tops [lsort -unique -real $tops]
if { [llength $bottoms] != 3 || [llength $tops] != 3 } {
  utl::error FLW 930 "Expected three bands of macros, found rows at $bottoms and $tops"
}

proc port_names { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [[$bterm getNet] isSpecial] } {
      continue
    }
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Input stream, west, across the three bands. The controls and ready sit
# together at the middle, beside the stream control fence (rows.tcl).
set control_pins {in_valid in_sol in_sof in_ready}
set input_pins [lsearch -all -inline -not -regexp [port_names in_*] {^in_(valid|sol|sof|ready)$}]
set_io_pin_constraint -pin_names $input_pins \
  -region [format "left:%.2f-%.2f" [lindex $bottoms 0] [lindex $tops 2]]
set control_y [expr { ([lindex $bottoms 0] + [lindex $tops 2]) / 2.0 }]
set_io_pin_constraint -pin_names $control_pins \
  -region [format "left:%.2f-%.2f" [expr { $control_y - 15.0 }] [expr { $control_y + 15.0 }]]

# Panel p, east, beside its own band
set panel_pins {}
foreach p {0 1 2} {
  set pins [port_names panel${p}_*]
  lappend panel_pins {*}$pins
  set_io_pin_constraint -pin_names $pins \
    -region [format "right:%.2f-%.2f" [lindex $bottoms $p] [lindex $tops $p]]
}

# Clocks, south, in the middle where the trunk starts
set middle [expr { ([$die xMin] + [$die xMax]) / 2.0 / $dbu }]
set clock_pins [concat [port_names clk_core] [port_names HCLK]]
set_io_pin_constraint -pin_names $clock_pins \
  -region [format "bottom:%.2f-%.2f" [expr { $middle - 30.0 }] [expr { $middle + 30.0 }]]

# Register port, south, under the register port fence (rows.tcl);
# reset and test pins, south
set register_pins [lsearch -all -inline -not -exact [port_names H*] HCLK]
set fence_west_um ""
foreach region [[ord::get_db_block] getRegions] {
  if { [$region getName] eq "register_port" } {
    set box [lindex [$region getBoundaries] 0]
    set fence_west_um [expr { [$box xMin] / double($dbu) }]
    set fence_east_um [expr { [$box xMax] / double($dbu) }]
  }
}
if { $fence_west_um eq "" } {
  utl::error FLW 932 "No register port fence to place the register port pins by"
}
set_io_pin_constraint -pin_names $register_pins \
  -region [format "bottom:%.2f-%.2f" $fence_west_um $fence_east_um]
set south_pins $register_pins
foreach pattern {rst_core_n scan_* test_mode bist_*} {
  lappend south_pins {*}[port_names $pattern]
}
set_io_pin_constraint -pin_names [lrange $south_pins [llength $register_pins] end] -region bottom:*

# Every signal port has its edge
set assigned [concat $input_pins $control_pins $panel_pins $clock_pins $south_pins]
foreach name [port_names *] {
  if { [lsearch -exact $assigned $name] < 0 } {
    utl::error FLW 931 "Port $name has no edge"
  }
}
if { [llength $assigned] != [llength [lsort -unique $assigned]] } {
  utl::error FLW 932 "A port is given two edges"
}
