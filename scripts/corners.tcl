# ============================================================================
# corners.tcl   Liberty and extracted parasitics by corner
# ============================================================================

set corner_names {slow fast}

proc read_corner_liberty { corner } {
  set stdcell_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
  read_liberty $stdcell_libs/[dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner].lib
  read_liberty $sram_libs/RM_IHPSG13_1P_512x64_c2_bm_bist_$suffix.lib
  read_liberty $sram_libs/RM_IHPSG13_1P_512x32_c2_bm_bist_$suffix.lib
}

# A database counts as routed once a signal net has wires
proc is_routed { block } {
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The flow's rules for IHP are nominal only. The slow corner's copy scales
# every capacitance up by 12% and the fast one's down by 12%, about the
# spread of the kit's max and min rule sets. Resistance stays nominal.
proc write_corner_spefs { nominal targets } {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $nominal
  dict for {corner target} $targets {
    scale_spef $nominal $target [dict get {slow 1.12 fast 0.88} $corner]
  }
}

proc scale_spef { nominal target scale } {
  set input [open $nominal]
  set header {}
  set flat_names 0
  set line ""
  while { [gets $input line] >= 0 && ![string match "*D_NET*" $line] } {
    # A slash in a flat name would be read as a hierarchy divider
    if { [regexp {^\*\d+ \S*[^\\\s]/} $line] } {
      set flat_names 1
    }
    lappend header $line
  }
  if { ![string match "*D_NET*" $line] } {
    close $input
    error "$nominal holds no extracted net"
  }
  set unit [lsearch -exact $header "*C_UNIT 1 PF"]
  if { $unit < 0 } {
    close $input
    error "$nominal has no '*C_UNIT 1 PF' line to scale"
  }
  lset header $unit "*C_UNIT $scale PF"
  set divider [lsearch -exact $header "*DIVIDER /"]
  if { $flat_names && $divider >= 0 } {
    lset header $divider "*DIVIDER |"
  }
  set output [open $target w]
  puts $output [join $header \n]
  puts $output $line
  fcopy $input $output
  close $input
  close $output
  puts "[file tail $target]: capacitance x $scale"
}

# Reads a SPEF with the divider that it names, and fails unless every net
# with a load is annotated in full. The tree builder's dummy loads and
# unused inputs drive nothing and are passed over.
proc read_corner_spef { spef } {
  set divider /
  set input [open $spef]
  while { [gets $input line] >= 0 && ![string match "*D_NET*" $line] } {
    regexp {^\*DIVIDER (\S)} $line -> divider
  }
  close $input
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /

  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  if { ![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)} \
    $report -> missing missing_list partial partial_list] } {
    error "no annotation report after reading $spef"
  }
  set loaded {}
  foreach name [split [string trim $missing_list] \n] {
    set name [string trim $name]
    set driver [get_pins -quiet $name]
    if { $driver ne "" } {
      set net [get_nets -quiet -of_objects $driver]
      set has_load [expr { $net ni {"" NULL} && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]) }]
    } else {
      # An input port, looked up in the database
      set bterm [[ord::get_db_block] findBTerm $name]
      set has_load [expr { $bterm ne "NULL" && [$bterm getNet] ne "NULL" && [[$bterm getNet] getITermCount] > 0 }]
    }
    if { $has_load } {
      lappend loaded $name
    }
  }
  set partial_drivers [lmap name [regexp -all -inline -line {^ \S+} $partial_list] { string trim $name }]
  puts "[file tail $spef]: [llength $loaded] loaded drivers unannotated, $partial partially\
    ([expr { $missing - [llength $loaded] }] drivers without a load passed over)"
  if { [llength $loaded] || $partial } {
    puts "unannotated: [lrange $loaded 0 4]"
    puts "partially: [lrange $partial_drivers 0 4]"
    error "$spef leaves [expr { [llength $loaded] + $partial }] drivers without full parasitics"
  }
}
