# ============================================================================
# config.mk   OpenROAD flow settings of pilotfish_spl
# ============================================================================

export DESIGN_NAME = pilotfish_spl
export PLATFORM    = ihp-sg13g2

# ----------------------------------------------------------------------------
# Sources, constraints and macros
# ----------------------------------------------------------------------------

export VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SDC_FILE       = constraints/flow.sdc

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS    = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

# The platform ships no views of the 512x32 macro, so both come from the PDK
export ADDITIONAL_LEFS      = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# Synthesis maps against the corner where setup is judged
export LIB_FILES      = $(SLOW_LIB_FILES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_CANONICALIZE_TCL = flow/keep_copies.tcl
export ABC_CLOCK_PERIOD_IN_PS = 8474

# The speed script gives slower logic on this kit than the area script
export ABC_AREA               = 1

# Cells are counted without the buffers that ABC leaves behind
export REMOVE_ABC_BUFFERS     = 1

# ----------------------------------------------------------------------------
# Floorplan, macros and power grid
# ----------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL   = flow/outline.tcl
export MAKE_TRACKS         = flow/tracks.tcl
export FASTROUTE_TCL       = flow/fastroute.tcl
export POST_FLOORPLAN_TCL  = flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export TAPCELL_TCL         = flow/rows.tcl
export PDN_TCL             = flow/pdn.tcl
export POST_PDN_TCL        = flow/supply_pins.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PRE_GLOBAL_PLACE_TCL          = flow/place_hold.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/skip_io.tcl
export POST_GLOBAL_PLACE_TCL         = flow/fences.tcl
export PRE_IO_PLACEMENT_TCL  = flow/pins.tcl
export PLACE_DENSITY         = 0.60

export POST_DETAIL_PLACE_TCL = flow/place_repair.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# clock_trunk.tcl builds the clk_core trunk and hands the tree builder the
# nets below its taps; post_cts.tcl balances the taps, sets the macro lead
# and repairs timing against the constraints read again with the tree.
export PRE_CTS_TCL            = flow/clock_trunk.tcl
export CTS_CLUSTER_SIZE       = 8
export CTS_CLUSTER_DIAMETER   = 100
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/post_cts.tcl
export FLOW_SDC               = constraints/flow.sdc

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The layer adjustments of the floorplan are set again for global routing
export PRE_GLOBAL_ROUTE_TCL = flow/route_prep.tcl

# Global routing ends without overflow since the channels were resized
# (run record on routing). The repairs after it and its antenna repair run
# in grt_repair.tcl. Design repair is followed by a global routing of the
# whole design, because the flow's incremental routing did not end after
# it on runs E and F2; the two rounds of timing repair reroute only the
# nets that they change. Detailed routing takes as many passes as it needs.
export SKIP_INCREMENTAL_REPAIR      = 1
export SKIP_ANTENNA_REPAIR          = 1
export POST_GLOBAL_ROUTE_TCL        = flow/grt_repair.tcl
# Run F ended its 30 rip-up rounds with 3 gcells over by one track at the
# mouth of channel 0 (Metal5), so the router gets more rounds
export GLOBAL_ROUTE_ARGS            = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose

# The router's passes after the first dozen are spent on a few shorts at the
# channel mouths, each pass on one thread for up to 40 minutes. It stops
# after 12 passes, and route_clean.tcl repairs antennas on the real wires
# and reroutes from the routed database in a session of its own, which
# clears what is left in a few minutes a pass. The flow's own antenna
# repair after detailed routing is skipped: it reroutes in the same
# session, whose passes after the repair took up to an hour each on one
# thread (runs W1 and W2). Fill follows, so the diodes find free sites.
export DETAILED_ROUTE_END_ITERATION = 12
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export ROUTE_CLEAN_END_ITERATION    = 30

# Fill without decap cells, after routing
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------

# The ECO stage (flow/eco.tcl) repairs the routed database on its own
# extraction and routes only the nets that it unwires: the guides of every
# net that keeps its wires are set aside (on run V3r's repair without skew
# this left 1 violation after 30 passes; keeping every net's guides stood at
# 31 after 8). eco_clean.tcl then routes what is left with every guide back,
# for as many passes as the route cleanup. Its hold margin is that of the
# stages above: at 0.03 ns a register that took a delay cell on its clock
# missed hold at its scan input by 0.038 ns at the fast corner once the
# changed nets were routed (run ECO-G).
export ECO_KEEP_GUIDES              = 0
export ECO_END_ITERATION            = 30
export ECO_HOLD_MARGIN              = 0.08
# Useful skew (eco_skew.tcl). A register moved to an earlier clock keeps
# this margin at its D, and one delayed behind delay cells keeps it on the
# paths that it launches, while its D is brought to the target where a
# chain allows. No register's clock leaves the window of ECO_SKEW_LATE
# about its clock's mean arrival: the sign-off command's 300 ps for the
# registers at ports, less 50 ps for the difference between the stage's
# extraction and sign-off's.
export ECO_SKEW_MARGIN              = 0.15
export ECO_SKEW_TARGET              = 0.05
export ECO_SKEW_LATE                = 0.25

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Wire loads come from a fit to extraction (set_rc.tcl), which the stages
# from placement on read. Their spread about the fit (0.2 rms on long nets)
# is covered by the slew and load margins. The fit is of the slow corner,
# so hold at the fast corner reads longer wires than it has, and its margin
# is larger than the tree's skew alone would ask.
export LAYER_PARASITICS_FILE = flow/set_rc.tcl
export SLEW_MARGIN         = 20
export CAP_MARGIN          = 20
export HOLD_SLACK_MARGIN   = 0.08

# Design repair at placement and after the tree puts repeaters on wires
# longer than this. With the fitted loads (2.07 ohm and 0.215 fF a micron),
# 2.5 mm of unbuffered wire takes about 1.4 ns of its own, and about 1 ns
# in 400 um steps. On the global routes the same repair added 2,298
# buffers and run G3's routing overflowed, so it is not used there.
export MAX_WIRE_UM         = 400
export SKIP_REPORT_METRICS = 1

# Setup repair covers the worst fifth of the failing endpoints, which bounds
# its run time while paths that need RTL changes remain. Buffer removal
# stalls on this design (see place_repair.tcl).
export TNS_END_PERCENT     = 20
export SKIP_BUFFER_REMOVAL = 1

# Rebuffering strung up to 40 sg13g2_buf_1 in series on the register
# port's HADDR to HRDATA paths (run E2, 5 ns of added delay), so setup
# repair only sizes, swaps pins and splits loads; long wires are left to
# design repair
export SETUP_MOVE_SEQUENCE = sizeup,swap,split

# Gate cloning copied a clock gate without its clock and supply connections,
# leaving 26 flops unclocked, so it is turned off
export SKIP_GATE_CLONING   = 1
