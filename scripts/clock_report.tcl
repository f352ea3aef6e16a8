# ============================================================================
# clock_report.tcl   skew, insertion delay and macro clock lead
# ============================================================================

# Reads the database named by CLOCK_ODB (default: the flow's clock tree
# stage). CLOCK_SPEF names the parasitics, with %s standing for the corner.
# Without it, a routed database is extracted first, and an unrouted one
# takes placement estimates. Run without CLOCK_CORNER, it runs itself once
# for each corner and fails if either run fails.

source [file join [file dirname [info script]] corners.tcl]

set odb_file build/flow/results/ihp-sg13g2/pilotfish_spl/base/4_cts.odb
if { [info exists ::env(CLOCK_ODB)] } {
  set odb_file $::env(CLOCK_ODB)
}

# ----------------------------------------------------------------------------
# One run for each corner
# ----------------------------------------------------------------------------

if { ![info exists ::env(CLOCK_CORNER)] } {
  set failed 0
  if { ![info exists ::env(CLOCK_SPEF)] } {
    read_db $odb_file
    if { [is_routed [ord::get_db_block]] } {
      set work build/scripts/clock
      if { [info exists ::env(CLOCK_WORK)] } {
        set work $::env(CLOCK_WORK)
      }
      file mkdir $work
      set targets {}
      foreach corner $corner_names {
        dict set targets $corner $work/[file rootname [file tail $odb_file]].$corner.spef
      }
      if { [catch { write_corner_spefs $work/[file rootname [file tail $odb_file]].nominal.spef $targets } message] } {
        puts "ERROR: $message"
        puts "CLOCK REPORT FAILED"
        exit 1
      }
      set ::env(CLOCK_SPEF) $work/[file rootname [file tail $odb_file]].%s.spef
    }
  }
  foreach corner $corner_names {
    set ::env(CLOCK_CORNER) $corner
    if { [catch { exec openroad -no_splash -exit [info script] >@ stdout 2>@ stderr }] } {
      set failed 1
    }
  }
  if { $failed } {
    puts "CLOCK REPORT FAILED"
    exit 1
  }
  puts "CLOCK REPORT PASSED"
  exit 0
}

# Lead of the macro clock pins over their channel registers (ns), by corner
set corner $::env(CLOCK_CORNER)
set lead_bands {
  slow {0.80 1.00}
  fast {0.35 inf}
}
lassign [dict get $lead_bands $corner] lead_low lead_high

# ----------------------------------------------------------------------------
# Design and corner
# ----------------------------------------------------------------------------

read_corner_liberty $corner
read_db $odb_file
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Latencies are reported without the on-chip variation derates
unset_timing_derate
if { [info exists ::env(CLOCK_SPEF)] } {
  set spef [format $::env(CLOCK_SPEF) $corner]
  read_corner_spef $spef
  set parasitics [file tail $spef]
} elseif { [is_routed [ord::get_db_block]] } {
  puts "ERROR: [file tail $odb_file] is routed but has no extracted parasitics"
  exit 1
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
report_worst_slack -max > /dev/null
puts "== [file tail $odb_file], $corner corner, $parasitics"

proc latency { pin } {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr { [$path arrival] * 1e9 }]
}

proc summary { values } {
  set sorted [lsort -real $values]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# ----------------------------------------------------------------------------
# Insertion delay and skew of the register leaves
# ----------------------------------------------------------------------------

set macro_pins [get_pins -of_objects [get_cells -filter "is_memory == 1"] -filter "is_clock == 1"]
if { [llength $macro_pins] == 0 } {
  set macro_pins [get_pins {*u_macro/A_CLK *u_macro/A_BIST_CLK}]
}
set macro_names [lmap pin $macro_pins { get_full_name $pin }]
puts [format "%-10s %8s %10s %10s %10s %10s" Clock Leaves "Min (ns)" "Mean (ns)" "Max (ns)" "Skew (ns)"]
foreach clock {clk_core HCLK} {
  set latencies {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -cells] -filter "is_clock == 1"] {
    if { [get_full_name $pin] ni $macro_names } {
      lappend latencies [latency $pin]
    }
  }
  lassign [summary $latencies] low mean high
  puts [format "%-10s %8d %10.3f %10.3f %10.3f %10.3f" $clock [llength $latencies] \
    $low $mean $high [expr { $high - $low }]]
}

# ----------------------------------------------------------------------------
# Macro lead
# ----------------------------------------------------------------------------

# The channel registers of a macro drive its inputs or capture its outputs.
# Every register to macro pair must lie within the band.
set failures 0
puts [format "%-52s %5s %10s %10s %10s %8s" "Macro clock pin" Regs "Lead min" "Lead mean" "Lead max" Verdict]
foreach pin $macro_pins {
  set macro [get_cells -of_objects $pin]
  set registers {}
  foreach data [get_pins -of_objects $macro -filter "direction == input && is_clock == 0"] {
    lappend registers {*}[get_fanin -to $data -startpoints_only -only_cells -flat]
  }
  foreach data [get_pins -of_objects $macro -filter "direction == output"] {
    lappend registers {*}[get_fanout -from $data -endpoints_only -only_cells -flat]
  }
  set macro_latency [latency $pin]
  set leads {}
  set registers [lsearch -all -inline -not -exact [lsort -unique $registers] $macro]
  foreach clock_pin [get_pins -of_objects $registers -filter "is_clock == 1"] {
    lappend leads [expr { [latency $clock_pin] - $macro_latency }]
  }
  if { [llength $leads] == 0 } {
    puts [format "%-52s %5d %10s %10s %10s %8s" [get_full_name $pin] 0 - - - FAIL]
    incr failures
    continue
  }
  lassign [summary $leads] low mean high
  set verdict [expr { $low >= $lead_low && $high <= $lead_high ? "PASS" : "FAIL" }]
  if { $verdict eq "FAIL" } {
    incr failures
  }
  puts [format "%-52s %5d %10.3f %10.3f %10.3f %8s" [get_full_name $pin] [llength $leads] \
    $low $mean $high $verdict]
}
puts [format "Macro lead at the %s corner must lie in %.2f to %s ns: %d of %d clock pins outside" \
  $corner $lead_low $lead_high $failures [llength $macro_pins]]

# ----------------------------------------------------------------------------
# Clock-path slew
# ----------------------------------------------------------------------------

# Every pin on a clock net, against the transition limit of the at-speed
# constraints (func and bist read the same file; the shift constraints set
# none, so the Liberty limits hold there and are left to the sign-off)
set limit ""
set sdc [open constraints/at_speed.sdc]
foreach line [split [read $sdc] "\n"] {
  regexp {^\s*set_max_transition\s+([0-9.]+)\s+\[current_design\]} $line -> limit
}
close $sdc
if { $limit eq "" } {
  puts "ERROR: no set_max_transition on the design in constraints/at_speed.sdc"
  exit 1
}
set clock_pins 0
set over 0
set worst 0.0
set worst_pin ""
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if { $slew eq "" } {
      continue
    }
    incr clock_pins
    if { $slew > $worst } {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if { $slew > $limit } {
      incr over
    }
  }
}
if { $clock_pins == 0 } {
  puts "ERROR: no clock net found"
  exit 1
}
puts [format "Clock-path slew at the %s corner, func and bist: %d clock-tree pins, worst %.3f ns at %s, %d over %.2f ns" \
  $corner $clock_pins $worst $worst_pin $over $limit]
if { $over } {
  incr failures
}
if { $failures } {
  exit 1
}
