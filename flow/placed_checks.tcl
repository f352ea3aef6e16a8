# ============================================================================
# placed_checks.tcl   stop on open timing, illegal placement or supply
# ============================================================================

# Supply pins of the cells added since the grid
global_connect

# Every endpoint is constrained, every input has a delay and every register
# a clock
sta::with_output_to_variable report { check_setup -verbose }
if { [string trim $report] ne "" } {
  puts $report
  utl::error FLW 960 "check_setup is not clean"
}

# Legal placement, macros included
check_placement -verbose

# Every supply pin is on VDD or VSS, and every supply net reaches its pins
set block [ord::get_db_block]
set off_grid {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getName] ni {VDD VSS} } {
      lappend off_grid "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { [llength $off_grid] } {
  utl::error FLW 963 "[llength $off_grid] supply pins off VDD and VSS: [lrange $off_grid 0 9]"
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    check_power_grid -net [$net getName]
  }
}
