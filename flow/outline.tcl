# ============================================================================
# outline.tcl   core outline from the band stack and utilization
# ============================================================================

source [file join [file dirname [info script]] bands.tcl]

# Areas of the netlist
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_area 0.0
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }

  # ABC's buffers are removed later in this step
  if { [string match sg13g2_buf_* [$master getName]] } {
    continue
  }

  # Each load of a tie cell gets a tie cell of its own later in this step
  if { [string match sg13g2_tie* [$master getName]] } {
    set loads 0
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        foreach iterm [[$output getNet] getITerms] {
          if { [$iterm isInputSignal] } {
            incr loads
          }
        }
      }
    }
    set area [expr { $area * max(1, $loads) }]
  }
  set cell_area [expr { $cell_area + $area }]

  # Each flop becomes its scan twin before placement
  if { [regsub {^sg13g2_d} [$master getName] sg13g2_sd twin_name] } {
    set twin [[ord::get_db] findMaster $twin_name]
    if { $twin ne "NULL" } {
      set twin_area [expr { [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) }]
      set scan_growth [expr { $scan_growth + $twin_area - $area }]
    }
  }
}

# Outline at RTL freeze
# Later netlists fill the frozen core a little more densely than 52%,
# rather than grow the die beyond its outline at freeze
lassign $::frozen_core core_width core_height
set core_height [expr { ceil($core_height / $::row_height - 1e-6) * $::row_height }]
set core_width [snap $core_width $::site_width]
utl::info FLW 912 [format "Utilization %.3f in the frozen core, %.3f targeted" \
  [expr { ($macro_area + $cell_area + $scan_growth) / ($core_width * $core_height) }] $::utilization]

lassign [band_stack $core_height] south channels
utl::info FLW 910 [format "Macros %.0f um2, cells %.0f um2 with %.0f um2 of scan" \
  $macro_area $cell_area $scan_growth]
utl::info FLW 911 [format "Core %.2f x %.2f um, aspect %.3f, south strip %.1f um, channels %s um" \
  $core_width $core_height [expr { $core_width / $core_height }] $south \
  [join [lmap channel $channels { format %.1f $channel }] ", "]]

set margin $::die_margin
set ::env(CORE_AREA) [list $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
set ::env(DIE_AREA) [list 0 0 \
  [expr { 2 * $margin + $core_width }] [expr { 2 * $margin + $core_height }]]
