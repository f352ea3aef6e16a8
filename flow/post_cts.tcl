# ============================================================================
# post_cts.tcl   balance the tree, then port budgets and timing repair
# ============================================================================

source [file join [file dirname [info script]] clock_pins.tcl]

# Clock nets get parasitics only while their clocks are propagated
set_propagated_clock [all_clocks]
unset_timing_derate
estimate_parasitics -placement

# Tree fanout
# The tree builder left buffers below the south taps driving 16 clock pins
# against the Liberty fanout of 8. Their loads are split by position under
# new buffers of the same size, before the balance measures the latencies.
set block [ord::get_db_block]
set split_nets {}
set split_count 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
  if { [llength $loads] > 8 && [$net getFirstOutput] ne "NULL" } {
    lappend split_nets [list $net $loads]
  }
}
foreach item $split_nets {
  lassign $item net loads
  set driver [[[$net getFirstOutput] getInst] getMaster]
  set sorted [lsort -command {apply {{a b} {
    expr { [lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0] }
  }}} $loads]
  set groups [expr { ([llength $sorted] + 7) / 8 }]
  set size [expr { ([llength $sorted] + $groups - 1) / $groups }]
  for { set first 0 } { $first < [llength $sorted] } { incr first $size } {
    set group [lrange $sorted $first [expr { $first + $size - 1 }]]
    set pins [lmap iterm $group { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
    set name clock_split_$split_count
    incr split_count
    insert_buffer -buffer_cell [$driver getName] -load_pins $pins -buffer_name $name -net_name ${name}_out
  }
  utl::info FLW 988 "Clock net [$net getName]: [llength $loads] loads split under $groups buffers"
}

source [file join [file dirname [info script]] clock_balance.tcl]

# Enables of the copied clock gates
# Each copy of a gate made before the tree shares its enable nets with the
# original, so one enable reached gates up to 1,300 um apart from a 1-drive
# gate (8.6 ns of slew into a gating check). Design repair runs here, where
# the copies are made, rather than only after global routing.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
  -max_wire_length $::env(MAX_WIRE_UM)
detailed_placement

# Port budgets count from the mean clock arrival at the registers, which
# the constraints measure once the tree is built
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Timing repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
