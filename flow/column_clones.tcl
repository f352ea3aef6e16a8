# ============================================================================
# column_clones.tcl   a copy of each gate whose loads lie in both columns
# ============================================================================

# Synthesis shares a gate between every register that reads the same
# function, so a gate whose loads stand in both the west and the east
# column gets one place for both. On runs M1 and M2 the input port's line
# index and frame start gates, read by the crop registers in the west and by
# the rate recoveries and config_cdc in the east, were placed at x = 1,815
# to 1,846 um, and the crop path ran across the die and back (word_valid to
# crop_line, -0.66 ns on run M1's global routes). After the first global
# placement each combinational gate keeps the loads on its own side and
# gets a copy, with the same inputs, for those in the other column. The
# copy starts at the middle of its loads, and the global placement that
# follows places both. A gate whose inputs then reach both columns is
# copied in its turn, so a cone is copied back to its registers and ports.
# Clock nets, clock gates, registers and latches are left alone.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set ::clone_west [[$block getCoreArea] xMax]
set ::clone_east [[$block getCoreArea] xMin]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set ::clone_west [expr { min($::clone_west, [$box xMin]) }]
    set ::clone_east [expr { max($::clone_east, [$box xMax]) }]
  }
}
set ::clone_middle [expr { ($::clone_west + $::clone_east) / 2 }]

proc ::clone_side { x } {
  if { $x < $::clone_west } {
    return W
  } elseif { $x > $::clone_east } {
    return E
  }
  return ""
}

# A combinational standard cell with one output: no register, latch, clock
# gate, tie, tap or fill, and no clock net on any pin
proc ::clone_candidate { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] || [$inst isFixed] || [$master isSequential] } {
    return 0
  }
  if { [regexp {df|dl|gcp|tie|tap|fill|decap|antenna} [$master getName]] } {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] } {
      incr outputs
    }
    if { $net ne "NULL" && [$net getSigType] in {CLOCK POWER GROUND} } {
      return 0
    }
  }
  return [expr { $outputs == 1 }]
}

proc ::clone_round { } {
  set block [ord::get_db_block]
  set made 0
  foreach inst [$block getInsts] {
    if { ![::clone_candidate $inst] } {
      continue
    }
    set output [$inst getFirstOutput]
    set net [$output getNet]
    if { $net eq "NULL" || [llength [$net getBTerms]] } {
      continue
    }
    set sides {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [[$iterm getInst] getLocation] x y
        dict lappend sides [::clone_side $x] $iterm
      }
    }
    if { ![dict exists $sides W] || ![dict exists $sides E] } {
      continue
    }
    # The copy serves the column that the gate does not stand in
    lassign [$inst getLocation] gx gy
    set far [expr { $gx < $::clone_middle ? "E" : "W" }]
    set loads [dict get $sides $far]
    set sx 0.0
    set sy 0.0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
    }
    set name "[$inst getName]_column_[incr ::clone_count]"
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    $copy setLocation [expr { round($sx / [llength $loads]) }] [expr { round($sy / [llength $loads]) }]
    $copy setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set copy_net [odb::dbNet_create $block "${name}_out"]
    [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $copy_net
    }
    incr made
  }
  return $made
}

if { ![info exists ::clone_count] } {
  set ::clone_count 0
}
set rounds 0
set total 0
while { $rounds < 20 } {
  set made [::clone_round]
  incr rounds
  incr total $made
  if { $made == 0 } {
    break
  }
}
if { $made != 0 } {
  utl::error FLW 994 "Column copies still made after $rounds rounds"
}
utl::info FLW 995 "$total gates copied for their loads in the other column, in $rounds rounds"
