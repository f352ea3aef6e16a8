# ============================================================================
# pdn.tcl   power grid of rails, top straps and macro straps
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE

# Edge ring, outside the core. Its TopMetal2 sides along the north and south
# edges carry the supply pins. TopMetal2 lines over 5 um wide need 5 um
# between them (TM2.bR).
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {10.0 10.0} \
  -spacings {5.0 5.0} -core_offsets {2.0 2.0}

# Rails
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# TopMetal1 straps run north to south from the edge straps into the bands,
# TopMetal2 straps east to west tie them together
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -spacing 24.0 -pitch 60.0 \
  -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -spacing 24.0 -pitch 60.0 \
  -offset 20.0 -extend_to_core_ring

# Via1 to Via4 have 20 ohm a cut, so each stack to the rails is an array as
# wide as the strap
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# Metal5 straps cross the macros' Metal4 supply pins and join TopMetal1 above.
# They stay inside each macro, because the channels need Metal5 for signals.
define_pdn_grid -name line_store -macro -grid_over_boundary -voltage_domains CORE \
  -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
add_pdn_stripe -grid line_store -layer Metal5 -width 4.0 -spacing 6.0 -pitch 20.0 \
  -offset 6.0
add_pdn_connect -grid line_store -layers {Metal4 Metal5}
add_pdn_connect -grid line_store -layers {Metal5 TopMetal1}
