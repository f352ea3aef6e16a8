# ============================================================================
# clock_pins.tcl   stop the flow where a clock pin lost its net
# ============================================================================
# The tree builder can clone a clock gate and leave the clone's clock input
# unconnected (clock_trunk.tcl splits such gates ahead of it). This guard,
# sourced after the tree is built, stops the flow if any register, clock
# gate or macro clock pin has no net.

proc ::clock_pins_check {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach name {CLK A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
      set iterm [$inst findITerm $name]
      if { $iterm ne "NULL" && [$iterm getNet] eq "NULL" } {
        lappend open "[$inst getName]/$name"
      }
    }
  }
  if { [llength $open] > 0 } {
    utl::error FLW 990 "[llength $open] clock pins without a net, first [lrange $open 0 4]"
  }
  utl::info FLW 991 "every clock pin has a net"
}
::clock_pins_check
