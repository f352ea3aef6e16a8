# ============================================================================
# place_hold.tcl   high-fanout nets held out of global placement repair
# ============================================================================

# With the read fences in place, the rebuffering inside timing-driven global
# placement stopped on the core reset (3,546 loads) with RSZ-2008 (wire step
# options empty), in both the virtual and the kept mode and with inclusive
# fences. Nets of more than 1,000 loads are held untouched through global
# placement, and fences.tcl releases them for design repair.
set ::held_nets {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1000 } {
    $net setDoNotTouch 1
    lappend ::held_nets [$net getName]
  }
}
utl::info FLW 990 "[llength $::held_nets] nets held through global placement: $::held_nets"
