# ============================================================================
# handoff.tcl   netlist, abstract, timing models and mode constraints
# ============================================================================

# Without HANDOFF_STEP it writes the netlist and the abstract, then runs
# itself once for each corner and step, so that every session has exactly
# one corner loaded. The parasitics are the sign-off run's own.

set script  [file normalize [info script]]
set scripts [file dirname $script]
source $scripts/corners.tcl

set odb_file $::env(HANDOFF_ODB)
set out      $::env(HANDOFF_DIR)
set work     $::env(HANDOFF_WORK)
set threads  $::env(HANDOFF_THREADS)
set design   pilotfish_spl
set modes    {func shift bist}
file mkdir $out $out/sdc $work

proc corner_spef { corner } {
  return $::out/$::design.$corner.spef
}

# ----------------------------------------------------------------------------
# Netlist and abstract
# ----------------------------------------------------------------------------

if { ![info exists ::env(HANDOFF_STEP)] } {
  read_db $odb_file
  write_verilog $out/$design.v

  # Pins stay on their edges; every layer that the block occupies is
  # blocked over the whole outline, because the grid covers it on
  # TopMetal1 and TopMetal2 and the signals fill Metal1 to Metal5.
  write_abstract_lef -bloat_occupied_layers $out/$design.lef

  set failed 0
  foreach corner $corner_names {
    foreach step [concat model ports $modes] {
      set ::env(HANDOFF_CORNER) $corner
      set ::env(HANDOFF_STEP) $step
      set log $work/$step.$corner.log
      if { [catch { exec openroad -no_splash -exit -threads $threads $script > $log 2>@1 }] } {
        puts "ERROR: $step at the $corner corner failed, see $log"
        set failed 1
      } else {
        puts "$step $corner: [exec tail -n 1 $log]"
      }
    }

    # The model on its own, in OpenSTA, against the block's figures
    set log $work/port_timing.$corner.log
    if { [catch { exec env PORT_SIDE=model PORT_CORNER=$corner PORT_OUT=$work PORT_MODEL=$out/${design}_$corner.lib \
      sta -no_splash -exit $scripts/port_timing.tcl > $log 2>@1 }] } {
      set failed 1
    }
    puts [exec tail -n 1 $log]
  }

  # Each model must have a pin for every signal port
  set block [ord::get_db_block]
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
    puts "[file tail $model]: [expr { $ports - [llength $missing] }] of $ports signal ports [lrange $missing 0 4]"
    if { [llength $missing] } {
      set failed 1
    }
  }

  if { $failed } {
    puts "HANDOFF VIEWS FAILED"
    exit 1
  }
  puts "HANDOFF VIEWS WRITTEN"
  exit 0
}

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------

set corner $::env(HANDOFF_CORNER)
set step   $::env(HANDOFF_STEP)
read_corner_liberty $corner
read_db $odb_file
read_corner_spef [corner_spef $corner]
set ::clock_tree_built 1

# Mode constraints as sign-off reads them, written back with every port
# budget resolved to its reference register, so that they need neither
# the constraint folder nor the sign-off command's helper
if { $step in $modes } {
  read_sdc constraints/$step.sdc
  write_sdc -no_timestamp $out/sdc/$step.$corner.sdc
  puts "$step.$corner.sdc written"
  exit 0
}

# The model is written under plain constraints in the functional mode, in
# a session of its own. Written from func.sdc, or after any timing report
# in the same session, its clock-to-output came out 20 to 50 ps away from
# the block's own figure, and timing read after write_timing_model moved
# too (runs/handoff.rst).
source $scripts/port_timing.tcl
plain_constraints
set_case_analysis 0 [get_ports {scan_enable test_mode bist_enable}]
if { $step eq "model" } {
  write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
  puts "${design}_$corner.lib written from [file tail $odb_file] and [file tail [corner_spef $corner]]"
  exit 0
}

set ::env(PORT_CORNER) $corner
set ::env(PORT_OUT) $work
block_side
puts "port timing of the block at the $corner corner written"
