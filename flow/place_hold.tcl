# ============================================================================
# place_hold.tcl   nets held out of global placement repair
# ============================================================================

# The rebuffering inside timing-driven global placement stops with RSZ-2008
# (wire step options empty) on nets that reach into a fence: the core reset
# (3,546 loads) into the read fences on run G, a 49-load net inside the
# register port box on run H, in the virtual and the kept mode and with
# inclusive fences. Nets with a pin on a fenced cell, and nets of more than
# 1,000 loads, are held untouched through global placement. fences.tcl
# releases them, and design repair after global placement buffers them.
set ::held_nets {}
set fenced {}
foreach group [[ord::get_db_block] getGroups] {
  foreach inst [$group getInsts] {
    dict set fenced [$inst getId] 1
  }
}
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set hold [expr { [llength [$net getITerms]] > 1000 }]
  if { !$hold } {
    foreach iterm [$net getITerms] {
      if { [dict exists $fenced [[$iterm getInst] getId]] } {
        set hold 1
        break
      }
    }
  }
  if { $hold } {
    $net setDoNotTouch 1
    lappend ::held_nets [$net getName]
  }
}
utl::info FLW 990 "[llength $::held_nets] nets held through global placement"

source [file join [file dirname [info script]] clear_copies.tcl]
