# ============================================================================
# handoff.tcl   netlist, abstract, parasitics and timing models
# ============================================================================

# Run without HANDOFF_CORNER, it writes the netlist, the abstract and the
# parasitics, then runs itself once for each corner to write its model.

source [file join [file dirname [info script]] corners.tcl]

set odb_file build/flow/results/ihp-sg13g2/pilotfish_spl/base/6_final.odb
if { [info exists ::env(HANDOFF_ODB)] } {
  set odb_file $::env(HANDOFF_ODB)
}
set out build/handoff
if { [info exists ::env(HANDOFF_DIR)] } {
  set out $::env(HANDOFF_DIR)
}
set design pilotfish_spl
file mkdir $out $out/model

# ----------------------------------------------------------------------------
# Netlist, abstract and parasitics
# ----------------------------------------------------------------------------

if { ![info exists ::env(HANDOFF_CORNER)] } {
  read_db $odb_file
  set block [ord::get_db_block]

  write_verilog $out/$design.v
  write_abstract_lef $out/$design.lef

  set failed 0
  if { [is_routed $block] } {
    set targets {}
    foreach corner $corner_names {
      dict set targets $corner $out/$design.$corner.spef
    }
    if { [catch { write_corner_spefs $out/model/$design.nominal.spef $targets } message] } {
      puts "ERROR: $message"
      set failed 1
    }
  } else {
    puts "ERROR: [file tail $odb_file] has no routed signal net, so no SPEF is written"
    set failed 1
  }

  foreach corner $corner_names {
    set ::env(HANDOFF_CORNER) $corner
    if { [catch { exec openroad -no_splash -exit [info script] >@ stdout 2>@ stderr }] } {
      set failed 1
    }
  }

  # Each model is read back and must have a pin for every signal port
  foreach corner $corner_names {
    set model $out/${design}_$corner.lib
    if { ![file exists $model] || [catch { read_liberty $model }] } {
      puts "ERROR: [file tail $model] can't be read"
      set failed 1
      continue
    }
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    if { $cell eq "" } {
      puts "ERROR: [file tail $model] has no cell $design"
      set failed 1
      continue
    }
    set ports 0
    set missing {}
    foreach bterm [$block getBTerms] {
      if { [[$bterm getNet] isSpecial] } {
        continue
      }
      incr ports
      if { [$cell find_liberty_port [$bterm getName]] eq "NULL" } {
        lappend missing [$bterm getName]
      }
    }
    puts "[file tail $model]: read back, [expr { $ports - [llength $missing] }] of $ports signal ports [lrange $missing 0 4]"
    if { [llength $missing] } {
      set failed 1
    }
  }
  if { $failed } {
    puts "HANDOFF FAILED"
    exit 1
  }
  puts "HANDOFF WRITTEN"
  exit 0
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------

set corner $::env(HANDOFF_CORNER)
read_corner_liberty $corner
read_db $odb_file
set ::clock_tree_built 1

# The model is written from the functional constraints with every
# set_driving_cell left out, because write_timing_model folds the port's
# driver into each arc and the integrator adds its own.
rename set_driving_cell set_driving_cell_as_read
set dropped_drivers 0
proc set_driving_cell { args } {
  incr ::dropped_drivers
}
read_sdc constraints/func.sdc
rename set_driving_cell ""
rename set_driving_cell_as_read set_driving_cell
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out/model/func_model_$corner.sdc
puts "func.sdc read with $dropped_drivers set_driving_cell commands left out"

set spef $out/$design.$corner.spef
if { [is_routed [ord::get_db_block]] } {
  read_corner_spef $spef
  set parasitics [file tail $spef]
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
puts "${design}_$corner.lib: [file tail $odb_file], $parasitics"
