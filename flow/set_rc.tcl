# ============================================================================
# set_rc.tcl   wire parasitics fitted to extraction
# ============================================================================

# The platform's values came from other designs, and left this one's long
# nets at 0.6 of their extracted load (Metal5 at a third), so repairs passed
# slews that sign-off measured at up to 2.1 ns. These are a least-squares fit
# of each net's extracted capacitance at the slow corner to its routed length
# by layer, over 37,481 nets of run D3 (record: runs/parasitics.rst).
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 2.90700E-03 -capacitance 1.76700E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 2.30600E-04
set_layer_rc -layer Metal4 -resistance 8.57700E-04 -capacitance 1.83500E-04
set_layer_rc -layer Metal5 -resistance 7.84400E-04 -capacitance 2.39000E-04
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 2.15000E-04
set_wire_rc -clock  -resistance 2.48603E-03 -capacitance 2.15000E-04

# Vias as the platform gives them
set_layer_rc -via Via1    -resistance 2.0E-3
set_layer_rc -via Via2    -resistance 2.0E-3
set_layer_rc -via Via3    -resistance 2.0E-3
set_layer_rc -via Via4    -resistance 2.0E-3
set_layer_rc -via TopVia1 -resistance 0.4E-3
set_layer_rc -via TopVia2 -resistance 0.22E-3
