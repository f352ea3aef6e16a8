# ============================================================================
# port_timing.tcl   timing model against the block's own STA
# ============================================================================

# Both sides time every port of the stream, panel and register interfaces
# under the same plain constraints (clocks at their ports, zero external
# delay, no driver), first without and then with the 5% OCV derates. The
# block side runs in handoff.tcl's model session; the model side runs in
# OpenSTA with PORT_SIDE=model on the model of the same corner.

set design pilotfish_spl

# Largest difference accepted between model and block, in ns
set tolerance 0.010

# write_timing_model leaves the derates out, and at the chip they scale
# the model's delay arcs but not its setup and hold values. The inputs'
# checks are therefore optimistic under OCV by up to this much, which the
# integration notes give as the chip's margin.
set input_ocv_bound 0.40

set interfaces {
  stream_in  {in_data[*] in_valid in_sol in_sof}
  bus_in     {HSEL HADDR[*] HTRANS[*] HWRITE HSIZE[*] HWDATA[*] HREADY}
  stream_out {in_ready}
  panels     {panel*}
  bus_out    {HRDATA[*] HREADYOUT HRESP}
}

# ----------------------------------------------------------------------------
# Constraints and measurement
# ----------------------------------------------------------------------------

proc plain_constraints {} {
  create_clock -name clk_core -period 8.474 [get_ports clk_core]
  create_clock -name HCLK -period 10.0 [get_ports HCLK]
  set_propagated_clock [all_clocks]
  set_clock_groups -asynchronous -group clk_core -group HCLK

  set core_inputs [get_ports {in_data[*] in_valid in_sol in_sof}]
  set bus_inputs  [get_ports {HSEL HADDR[*] HTRANS[*] HWRITE HSIZE[*] HWDATA[*] HREADY}]
  set_input_delay 0.0 -clock clk_core $core_inputs
  set_input_delay 0.0 -clock HCLK $bus_inputs
  set_output_delay 0.0 -clock clk_core [get_ports {in_ready panel*}]
  set_output_delay 0.0 -clock HCLK [get_ports {HRDATA[*] HREADYOUT HRESP}]
  set_input_transition 0.0 [concat $core_inputs $bus_inputs]
  set_load 0.010 [all_outputs]
}

proc ocv_derates {} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late  1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late  1.05 -net_delay
}

# Worst slack of the paths from an input or to an output, "-" where none
proc port_slack { port side } {
  set direction [expr { [get_property $port direction] eq "input" ? "-from" : "-to" }]
  set worst ""
  foreach path_end [find_timing_paths $direction $port -path_delay $side -group_path_count 100] {
    set slack [$path_end slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  if { $worst eq "" } {
    return "-"
  }
  return [format %.4f [sta::time_sta_ui $worst]]
}

# {interface {port {max min}}}
proc measure {} {
  set result {}
  dict for {interface patterns} $::interfaces {
    foreach port [get_ports $patterns] {
      dict set result $interface [get_full_name $port] [list [port_slack $port max] [port_slack $port min]]
    }
  }
  return $result
}

proc measure_both {} {
  plain_constraints
  set nominal [measure]
  ocv_derates
  set derated [measure]
  return [list $nominal $derated]
}

proc table_file {} {
  return $::env(PORT_OUT)/port_timing.$::env(PORT_CORNER).block.tsv
}

proc wrapper_file {} {
  return $::env(PORT_OUT)/port_timing_wrapper.v
}

# ----------------------------------------------------------------------------
# Block side
# ----------------------------------------------------------------------------

# Called with the design, its corner and parasitics loaded and the plain
# constraints already applied
proc block_side {} {
  set nominal [measure]
  ocv_derates
  set derated [measure]
  set handle [open [table_file] w]
  puts $handle "interface\tport\tnominal_max\tnominal_min\tocv_max\tocv_min"
  dict for {interface ports} $nominal {
    dict for {port slacks} $ports {
      puts $handle [join [concat $interface $port $slacks [dict get $derated $interface $port]] \t]
    }
  }
  close $handle

  # Wrapper that instantiates the model, buses as in the database
  set widths {}
  set directions {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [[$bterm getNet] isSpecial] } {
      continue
    }
    set name [$bterm getName]
    set bit -1
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    dict set directions $name [string tolower [$bterm getIoType]]
    if { ![dict exists $widths $name] || $bit + 1 > [dict get $widths $name] } {
      dict set widths $name [expr { $bit + 1 }]
    }
  }
  set names [lsort [dict keys $widths]]
  set declarations {}
  foreach name $names {
    set width [dict get $widths $name]
    set range [expr { $width > 0 ? "\[[expr { $width - 1 }]:0\] " : "" }]
    lappend declarations "  [dict get $directions $name] $range$name"
  }
  set connections [lmap name $names { format "    .%s(%s)" $name $name }]
  set handle [open [wrapper_file] w]
  puts $handle "module $::design\_model_top (\n[join $declarations ,\n]\n);"
  puts $handle "  $::design model (\n[join $connections ,\n]\n  );"
  puts $handle "endmodule"
  close $handle
}

# ----------------------------------------------------------------------------
# Model side
# ----------------------------------------------------------------------------

if { ![info exists ::env(PORT_SIDE)] || $::env(PORT_SIDE) ne "model" } {
  return
}

set corner $::env(PORT_CORNER)
read_liberty $::env(PORT_MODEL)
read_verilog [wrapper_file]
link_design ${design}_model_top
lassign [measure_both] nominal derated

set block {}
set handle [open [table_file]]
gets $handle
while { [gets $handle line] >= 0 } {
  set fields [split $line \t]
  dict set block [lindex $fields 1] [lrange $fields 2 5]
}
close $handle

# Difference is model slack less block slack: positive where the model
# is optimistic
set failed 0
set summary {}
set report [open $::env(PORT_OUT)/port_timing.$corner.txt w]
puts $report [format "%-11s %-22s %-6s %9s %9s %9s %9s %9s %9s" \
  Interface Port Check Block Model Diff "Block OCV" "Model OCV" "Diff OCV"]
dict for {interface ports} $nominal {
  set is_input [expr { $interface in {stream_in bus_in} }]
  set checks [expr { $is_input ? {setup hold} : {max min} }]
  set worst_nominal 0.0
  set worst_derated 0.0
  dict for {port model_slacks} $ports {
    if { ![dict exists $block $port] } {
      puts $report "$interface $port: not in the block's table"
      set failed 1
      continue
    }
    set block_slacks [dict get $block $port]
    foreach check $checks index {0 1} {
      set figures [list [lindex $block_slacks $index] [lindex $model_slacks $index] \
        [lindex $block_slacks [expr { $index + 2 }]] [lindex [dict get $derated $interface $port] $index]]
      # An unread input (HTRANS[0]) has no path on either side
      if { $figures eq {- - - -} } {
        puts $report [format "%-11s %-22s %-6s no path in block or model" $interface $port $check]
        continue
      }
      if { "-" in $figures } {
        puts $report [format "%-11s %-22s %-6s no path in one of them: %s  FAIL" $interface $port $check $figures]
        set failed 1
        continue
      }
      lassign $figures block_nominal model_nominal block_ocv model_ocv
      set difference [expr { $model_nominal - $block_nominal }]
      set difference_ocv [expr { $model_ocv - $block_ocv }]
      set verdict ""
      if { abs($difference) > $tolerance } {
        set verdict "  FAIL"
      } elseif { !$is_input && abs($difference_ocv) > $tolerance } {
        set verdict "  FAIL under OCV"
      } elseif { $is_input && ($difference_ocv > $input_ocv_bound || $difference_ocv < -$tolerance) } {
        set verdict "  FAIL under OCV"
      }
      if { $verdict ne "" } {
        set failed 1
      }
      if { abs($difference) > abs($worst_nominal) } {
        set worst_nominal $difference
      }
      if { abs($difference_ocv) > abs($worst_derated) } {
        set worst_derated $difference_ocv
      }
      puts $report [format "%-11s %-22s %-6s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f%s" $interface $port $check \
        $block_nominal $model_nominal $difference $block_ocv $model_ocv $difference_ocv $verdict]
    }
  }
  lappend summary [format "%-11s %4d ports, largest difference %7.3f ns, under OCV %7.3f ns" \
    $interface [dict size $ports] $worst_nominal $worst_derated]
}
close $report

puts [join $summary \n]
if { $failed } {
  puts "FAIL port timing $corner: see [file tail $::env(PORT_OUT)/port_timing.$corner.txt]"
  exit 1
}
puts "PASS port timing $corner: model within $tolerance ns of the block, inputs within $input_ocv_bound ns under OCV"
