# ============================================================================
# pilotfish_spl.toml   sign-off configuration of the splitter
# ============================================================================

include  = "signoff/pilotfish_spl.limits.toml"
design   = "design.json"

# About 70,000 placed cells and twelve macros: every tool's time-out is
# tripled
patience = 3

[files]
synth = "build/flow/results/ihp-sg13g2/pilotfish_spl/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/pilotfish_spl/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/pilotfish_spl/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_enable = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added in the floorplan and placement steps, and the chains drive scan_out in place of the RTL's ties"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other"

[[allow]]
what   = "unread_input"
names  = ["HTRANS[0]"]
reason = "AHB-Lite: a transfer is NONSEQ or SEQ, which HTRANS[1] alone tells; the register port handles both alike, so HTRANS[0] is not read"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func", "bist"]
reason = "asserted asynchronously, released through reset_sync, and taken on HCLK only by the sync_cells of the handover clear and the status copy"

[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
modes  = ["shift"]
reason = "test_mode bypasses reset_sync, so the tester drives the core reset from its pin"

# bist_enable enters through a sync_cell, but every mode that the crossing
# search reads holds it by case analysis (0 in func, 1 in bist), and shift is
# not searched, so no crossing from it exists to list.

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_cdc.request", "u_config_cdc.acknowledge", "u_config_cdc.core_active"]
reason = "levels of the four-phase apply handshake and the core state, each into a sync_cell"

[[crossing]]
scheme = "qualified"
from   = ["u_config_cdc.copy", "u_config_cdc.current", "u_config_cdc.held_valid"]
reason = "held configuration copy, stable while the request is up and loaded under the synchronized request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_status_cdc.request", "u_status_cdc.acknowledge"]
reason = "toggles of the status handshake, each into a sync_cell"

[[crossing]]
scheme = "qualified"
from   = ["u_status_cdc.hold"]
reason = "status snapshot, stable until the acknowledge returns and copied under the synchronized request"

# ----------------------------------------------------------------------------
# Outline at RTL freeze
# ----------------------------------------------------------------------------

# The core that 52% utilization gives at global placement of the frozen RTL
# (commit bb89d6c), with scan flops: 2,571.84 x 1,871.10 um
[[goal]]
figure = "core_area_um2"
max    = 4812200

[[goal]]
figure = "core_aspect"
value  = "core_width_um / core_height_um"
min    = 1.2
max    = 1.4
