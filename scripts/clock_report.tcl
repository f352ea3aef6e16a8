# ============================================================================
# clock_report.tcl   macro pin slacks, macro clock lead and clock slew
# ============================================================================

# Reads the database named by CLOCK_ODB (default: the flow's clock tree
# stage). CLOCK_SPEF names the parasitics, with %s standing for the
# sign-off corner (slow_1p08V_125C, fast_1p32V_m40C), so a sign-off run's
# parasitics/%s.spef can be given. Without it, a routed database is
# extracted first, and an unrouted one takes placement estimates. Run
# without CLOCK_CORNER, it runs itself once for each corner and mode, each
# in its own session, and fails if any run fails.

source [file join [file dirname [info script]] corners.tcl]

set odb_file build/flow/results/ihp-sg13g2/pilotfish_spl/base/4_cts.odb
if { [info exists ::env(CLOCK_ODB)] } {
  set odb_file $::env(CLOCK_ODB)
}
set corner_labels {slow slow_1p08V_125C fast fast_1p32V_m40C}
set mode_names {func shift bist}

# ----------------------------------------------------------------------------
# One run for each corner and mode
# ----------------------------------------------------------------------------

if { ![info exists ::env(CLOCK_CORNER)] } {
  if { ![info exists ::env(CLOCK_SPEF)] } {
    read_db $odb_file
    if { [is_routed [ord::get_db_block]] } {
      set work build/scripts/clock
      if { [info exists ::env(CLOCK_WORK)] } {
        set work $::env(CLOCK_WORK)
      }
      file mkdir $work
      set stem $work/[file rootname [file tail $odb_file]]
      set targets {}
      foreach corner $corner_names {
        dict set targets $corner $stem.[dict get $corner_labels $corner].spef
      }
      if { [catch { write_corner_spefs $stem.nominal.spef $targets } message] } {
        puts "ERROR: $message"
        puts "CLOCK REPORT FAILED"
        exit 1
      }
      set ::env(CLOCK_SPEF) $stem.%s.spef
    }
  }

  set results {}
  foreach corner $corner_names {
    foreach mode $mode_names {
      set ::env(CLOCK_CORNER) $corner
      set ::env(CLOCK_MODE) $mode
      set status [catch { exec openroad -no_splash -exit [info script] >@ stdout 2>@ stderr }]
      lappend results [format "%-6s %-6s %s" $corner $mode [expr { $status ? "FAIL" : "PASS" }]]
    }
  }
  puts "\n[join $results \n]"
  if { [lsearch -glob $results *FAIL] >= 0 } {
    puts "CLOCK REPORT FAILED"
    exit 1
  }
  puts "CLOCK REPORT PASSED"
  exit 0
}

# ----------------------------------------------------------------------------
# Margins and aim
# ----------------------------------------------------------------------------

# Setup, hold and slew keep 0.05 ns at every macro pin. Load keeps 5 fF under
# its limit, about the share of the macro output's 64 fF that 0.05 ns takes
# of the macro inputs' 0.595 ns slew limit.
set margin 0.05
if { [info exists ::env(CLOCK_MARGIN)] } {
  set margin $::env(CLOCK_MARGIN)
}
set load_margin 5.0
if { [info exists ::env(CLOCK_LOAD_MARGIN)] } {
  set load_margin $::env(CLOCK_LOAD_MARGIN)
}

# Lead of the macro clock pins over their channel registers (ns), the design
# aim of the macro branch. It is printed, not judged.
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
lassign [dict get {slow {0.80 1.00} fast {0.35 inf}} $corner] aim_low aim_high

# ----------------------------------------------------------------------------
# Design, corner and mode
# ----------------------------------------------------------------------------

read_corner_liberty $corner
read_db $odb_file
if { [info exists ::env(CLOCK_SPEF)] } {
  set spef [format $::env(CLOCK_SPEF) [dict get $corner_labels $corner]]
  if { [catch { read_corner_spef $spef } message] } {
    puts "ERROR: $message"
    exit 1
  }
  set parasitics [file tail $spef]
} elseif { [is_routed [ord::get_db_block]] } {
  puts "ERROR: [file tail $odb_file] is routed but has no extracted parasitics"
  exit 1
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
report_worst_slack -max > /dev/null
puts "\n== [file tail $odb_file], $mode mode, $corner corner, $parasitics"

proc latency { pin } {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr { [$path arrival] * 1e9 }]
}

proc summary { values } {
  set sorted [lsort -real $values]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# Worst of a list of {slack where} pairs; an empty list gives no slack
proc worst { pairs } {
  if { [llength $pairs] == 0 } {
    return {inf -}
  }
  return [lindex [lsort -real -index 0 $pairs] 0]
}

# ----------------------------------------------------------------------------
# Macro pins by clock pin
# ----------------------------------------------------------------------------

# A_BIST_* pins are timed against A_BIST_CLK and every other pin, A_DOUT
# included, against A_CLK, as the macro's Liberty relates them
set macros [get_cells -filter "is_memory == 1"]
if { [llength $macros] == 0 } {
  puts "ERROR: no memory macro in [file tail $odb_file]"
  exit 1
}
set groups {}
foreach macro $macros {
  set name [get_full_name $macro]
  foreach pin [get_pins -of_objects $macro] {
    set port [get_property $pin lib_pin_name]
    if { [get_nets -quiet -of_objects $pin] eq "" } {
      continue
    }
    set clock_pin [expr { [string match A_BIST_* $port] ? "A_BIST_CLK" : "A_CLK" }]
    dict lappend groups $name/$clock_pin $pin
  }
}

# ----------------------------------------------------------------------------
# Slew and load on the macro nets
# ----------------------------------------------------------------------------

# Each net is reported once with all of its pins: slew at the loads and the
# driver, capacitance at the driver, in ns and pF
proc net_limits { net } {
  with_output_to_variable report \
    [list report_check_types -max_slew -max_capacitance -net $net -max_count 100000 -digits 4]
  set slews {}
  set loads {}
  set section ""
  foreach line [split $report \n] {
    if { [regexp {^max (slew|capacitance)$} [string trim $line] -> section] } {
      continue
    }
    if { [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)} $line -> pin limit value slack] } {
      if { $section eq "slew" } {
        lappend slews $pin $slack
      } else {
        lappend loads $pin $slack
      }
    }
  }
  return [list $slews $loads]
}

set net_checks {}
dict for {clock_name pins} $groups {
  foreach pin $pins {
    set net [get_nets -of_objects $pin]
    if { ![dict exists $net_checks [get_full_name $net]] } {
      dict set net_checks [get_full_name $net] [net_limits $net]
    }
  }
}

# ----------------------------------------------------------------------------
# Slacks at each macro clock pin's pins
# ----------------------------------------------------------------------------

set rows {}
dict for {clock_name pins} $groups {
  set setups {}
  set holds {}
  set slews {}
  set loads {}
  set names [lmap pin $pins { get_full_name $pin }]
  foreach pin $pins {
    set pin_name [get_full_name $pin]
    set port [get_property $pin lib_pin_name]
    foreach {side list} {slack_max setups slack_min holds} {
      set slack [get_property $pin $side]
      if { [string is double -strict $slack] && abs($slack) < 1e6 } {
        lappend $list [list $slack $port]
      }
    }
    lassign [dict get $net_checks [get_full_name [get_nets -of_objects $pin]]] net_slews net_loads
    foreach {other slack} $net_slews {
      if { $other eq $pin_name } {
        lappend slews [list $slack $port]
      }
    }
    # A load is judged at the net's driver: the macro itself for A_DOUT, a
    # register or buffer for the inputs
    foreach {driver slack} $net_loads {
      lappend loads [list [expr { $slack * 1000.0 }] [expr { $driver in $names ? $port : "$driver ($port)" }]]
    }
  }
  dict set rows $clock_name [list [worst $setups] [worst $holds] [worst $slews] [worst $loads]]
}

# ----------------------------------------------------------------------------
# Macro lead
# ----------------------------------------------------------------------------

# Reported without the on-chip variation derates, as clock latencies. The
# channel registers of a clock pin drive its macro's inputs of that group or
# capture the macro's outputs.
unset_timing_derate
report_worst_slack -max > /dev/null
set leads {}
dict for {clock_name pins} $groups {
  set clock_pin [get_pins $clock_name]
  set macro [get_cells -of_objects $clock_pin]
  set registers {}
  foreach pin $pins {
    set direction [get_property $pin direction]
    if { [get_property $pin is_clock] } {
      continue
    } elseif { $direction eq "input" } {
      lappend registers {*}[get_fanin -to $pin -startpoints_only -only_cells -flat]
    } elseif { $direction eq "output" } {
      lappend registers {*}[get_fanout -from $pin -endpoints_only -only_cells -flat]
    }
  }
  set registers [lsearch -all -inline -not -exact [lsort -unique $registers] $macro]
  set macro_latency [latency $clock_pin]
  set values {}
  foreach register_pin [get_pins -quiet -of_objects $registers -filter "is_clock == 1"] {
    lappend values [expr { [latency $register_pin] - $macro_latency }]
  }
  dict set leads $clock_name [expr { [llength $values] ? [summary $values] : {} }]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

puts [format "%-50s %17s  %-8s %8s %8s %8s %9s  %s" "Macro clock pin" "Lead (ns)" Aim \
  "Setup" "Hold" "Slew" "Load (fF)" Verdict]
set failures 0
set misses {}
dict for {clock_name checks} $rows {
  set lead [dict get $leads $clock_name]
  if { [llength $lead] } {
    lassign $lead low mean high
    set lead_text [format "%.3f to %.3f" $low $high]
    set aim [expr { $low >= $aim_low && $high <= $aim_high ? "within" : "outside" }]
  } else {
    set lead_text "no registers"
    set aim "-"
  }
  lassign $checks setup hold slew load
  set verdict PASS
  foreach check {setup hold slew load} limit [list $margin $margin $margin $load_margin] unit {ns ns ns fF} {
    lassign [set $check] slack where
    if { $slack ne "inf" && $slack < $limit } {
      set verdict FAIL
      lappend misses [format "  %-50s %-5s %8s %s at %s" $clock_name $check \
        [format [expr { $unit eq "fF" ? "%.1f" : "%.3f" }] $slack] $unit $where]
    }
  }
  if { $verdict eq "FAIL" } {
    incr failures
  }
  set cells {}
  foreach value [list [lindex $setup 0] [lindex $hold 0] [lindex $slew 0] [lindex $load 0]] digits {3 3 3 1} {
    lappend cells [if { $value eq "inf" } { string cat - } else { format %.${digits}f $value }]
  }
  puts [format "%-50s %17s  %-8s %8s %8s %8s %9s  %s" $clock_name $lead_text $aim {*}$cells $verdict]
}
if { [llength $misses] } {
  puts "Under the margin:\n[join $misses \n]"
}
puts [format "Macro pins, %s mode, %s corner: %d of %d clock pins with a slack under %.3f ns (setup, hold, slew) or %.1f fF (load); lead aim %.2f to %s ns" \
  $mode $corner $failures [dict size $rows] $margin $load_margin $aim_low $aim_high]

# ----------------------------------------------------------------------------
# Insertion delay and skew of the register leaves
# ----------------------------------------------------------------------------

set macro_clock_pins [dict keys $rows]
puts [format "%-10s %8s %10s %10s %10s %10s" Clock Leaves "Min (ns)" "Mean (ns)" "Max (ns)" "Skew (ns)"]
foreach clock {clk_core HCLK} {
  set latencies {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -cells] -filter "is_clock == 1"] {
    if { [get_full_name $pin] ni $macro_clock_pins } {
      lappend latencies [latency $pin]
    }
  }
  if { [llength $latencies] == 0 } {
    continue
  }
  lassign [summary $latencies] low mean high
  puts [format "%-10s %8d %10.3f %10.3f %10.3f %10.3f" $clock [llength $latencies] \
    $low $mean $high [expr { $high - $low }]]
}

# ----------------------------------------------------------------------------
# Clock-path slew
# ----------------------------------------------------------------------------

# Every pin on a clock net, against the transition limit of the at-speed
# constraints. The shift constraints set none, and the same limit is held
# there too, because the tree is the same.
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
set worst_slew 0.0
set worst_pin ""
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if { $slew eq "" } {
      continue
    }
    incr clock_pins
    if { $slew > $worst_slew } {
      set worst_slew $slew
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
puts [format "Clock-path slew, %s mode, %s corner: %d clock-tree pins, worst %.3f ns at %s, %d over %.2f ns" \
  $mode $corner $clock_pins $worst_slew $worst_pin $over $limit]
if { $over } {
  incr failures
}
if { $failures } {
  exit 1
}
