# ============================================================================
# flow.mk   synthesis to GDS through ORFS, stages by input hash
# ============================================================================

FLOW_WORK    = build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/pilotfish_spl/base
FLOW_LOGS    = $(FLOW_WORK)/logs/ihp-sg13g2/pilotfish_spl/base
FLOW_STAMPS  = $(FLOW_WORK)/stamps
FLOW_CORES  ?= 8

ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES)

RTL_FILES        = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS      = $(wildcard constraints/*.sdc)
SYNTH_INPUTS     = $(RTL_FILES) $(CONSTRAINTS)
# Of design.json, synthesis reads the file list (config.mk); the stamp
# hashes the entries that name the design, so that a change to the bench's
# list of runs or to the goals does not rerun synthesis. A stamp whose
# inputs cannot be read is not written.
SYNTH_KEYS       = python3 -c 'import json; d = json.load(open("design.json")); \
  print(json.dumps({k: d[k] for k in ("top", "files", "inc", "macros", "platform")}, sort_keys=True))'
FLOORPLAN_INPUTS = $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.sdc \
  flow/bands.tcl flow/outline.tcl flow/tracks.tcl flow/fastroute.tcl \
  flow/scan_replace.tcl flow/macros.tcl flow/rows.tcl flow/stream_fence.tcl flow/read_fence.tcl flow/pdn.tcl flow/supply_pins.tcl
PLACE_INPUTS     = $(FLOW_STAMPS)/floorplan.sha \
  flow/place_hold.tcl flow/skip_io.tcl flow/column_clones.tcl flow/scan_stitch.tcl flow/pins.tcl flow/fences.tcl flow/placed_checks.tcl flow/place_repair.tcl \
  flow/set_rc.tcl
CTS_INPUTS       = $(FLOW_STAMPS)/place.sha $(CONSTRAINTS) \
  flow/clock_trunk.tcl flow/clock_balance.tcl flow/post_cts.tcl
GRT_INPUTS       = $(FLOW_STAMPS)/cts.sha flow/fastroute.tcl flow/route_prep.tcl flow/channel_buffers.tcl \
  flow/fanout_trees.tcl flow/grt_repair.tcl flow/port_buffers.tcl
ROUTE_INPUTS     = $(FLOW_STAMPS)/grt.sha
CLEAN_INPUTS     = $(FLOW_STAMPS)/route.sha flow/route_clean.tcl
ECO_INPUTS       = $(FLOW_STAMPS)/clean.sha $(CONSTRAINTS) flow/eco.tcl flow/eco_skew.tcl flow/eco_figures.tcl \
  flow/eco_clean.tcl flow/extract.tcl
FINAL_INPUTS     = $(FLOW_STAMPS)/eco.sha

# A constraint whose object is missing only warns in OpenSTA
UNMATCHED = '\[WARNING STA-[0-9]+\].*(not found|no valid objects)'

.PHONY: synth floorplan place cts grt route eco final gds FORCE
FORCE:

# ----------------------------------------------------------------------------
# Input hashes
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their dates:
# each stamp is rewritten only when its hash differs. Of config.mk, a stage
# hashes only the sections that it reads (named by their first word).
config_sections = awk -v names="$(1)" 'BEGIN { split(names, wanted) } \
  rule && /^\# [A-Z]/ { on = 0; for (i in wanted) if (index($$2, wanted[i]) == 1) on = 1 } \
  { rule = /^\# -+$$/ } on' flow/config.mk

define hash_inputs
	@mkdir -p $(FLOW_STAMPS)
	@set -o pipefail; { $(if $(3),$(3) &&) sha256sum $(1) && $(call config_sections,Sources Corners $(2)); } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_STAMPS)/synth.sha: FORCE
	$(call hash_inputs,$(SYNTH_INPUTS),Synthesis,$(SYNTH_KEYS))

$(FLOW_STAMPS)/floorplan.sha: $(FLOW_RESULTS)/1_synth.odb FORCE
	$(call hash_inputs,$(FLOORPLAN_INPUTS),Floorplan)

$(FLOW_STAMPS)/place.sha: $(FLOW_RESULTS)/2_floorplan.odb FORCE
	$(call hash_inputs,$(PLACE_INPUTS),Placement Timing)

$(FLOW_STAMPS)/cts.sha: $(FLOW_RESULTS)/3_place.odb FORCE
	$(call hash_inputs,$(CTS_INPUTS),Clock Timing)

$(FLOW_STAMPS)/grt.sha: $(FLOW_RESULTS)/4_cts.odb FORCE
	$(call hash_inputs,$(GRT_INPUTS),Routing Timing)

$(FLOW_STAMPS)/route.sha: $(FLOW_RESULTS)/5_1_grt.odb FORCE
	$(call hash_inputs,$(ROUTE_INPUTS),Routing)

$(FLOW_STAMPS)/clean.sha: $(FLOW_RESULTS)/5_2_route_capped.odb FORCE
	$(call hash_inputs,$(CLEAN_INPUTS),Routing)

$(FLOW_STAMPS)/eco.sha: $(FLOW_RESULTS)/5_route.odb FORCE
	$(call hash_inputs,$(ECO_INPUTS),Routing Timing ECO)

$(FLOW_STAMPS)/final.sha: $(FLOW_RESULTS)/5_4_eco.odb FORCE
	$(call hash_inputs,$(FINAL_INPUTS),Routing)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) synth
	! grep -E $(UNMATCHED) $(FLOW_LOGS)/1_synth.log
	@touch $@

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha
	$(ORFS) do-floorplan
	! grep -E $(UNMATCHED) $(FLOW_LOGS)/2_*.log

$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place.sha
	$(ORFS) do-place
	! grep -E $(UNMATCHED) $(FLOW_LOGS)/3_*.log

# Each stage writes its database before the next starts, so a change reruns
# only the stages from the one whose inputs changed
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.sha
	$(ORFS) do-cts
	! grep -E $(UNMATCHED) $(FLOW_LOGS)/4_*.log

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/grt.sha
	$(ORFS) do-5_1_grt

# Detailed routing stops after its pass limit; its database is kept as
# 5_2_route_capped.odb, so that a chain stopped later, or a change to
# route_clean.tcl, starts again from it. route_clean.tcl then reroutes what
# is left, from a copy of it, before fill. ORFS's run target pipes the log
# through tee, so success is read from the database it writes.
$(FLOW_RESULTS)/5_2_route_capped.odb: $(FLOW_STAMPS)/route.sha
	rm -f $@
	$(ORFS) do-5_2_route
	cp $(FLOW_RESULTS)/5_2_route.odb $@.tmp
	mv $@.tmp $@

$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/clean.sha
	cp $(FLOW_RESULTS)/5_2_route_capped.odb $(FLOW_RESULTS)/5_2_route.odb
	rm -f $(FLOW_RESULTS)/5_2_route_clean.odb
	$(ORFS) run RUN_SCRIPT=flow/route_clean.tcl RUN_LOG_NAME_STEM=5_2_route_clean
	test -s $(FLOW_RESULTS)/5_2_route_clean.odb
	! grep -E '^\[ERROR|^Error' $(FLOW_LOGS)/5_2_route_clean.log
	mv $(FLOW_RESULTS)/5_2_route_clean.odb $(FLOW_RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# The ECO stage repairs the routed database on its own extraction and
# routes the changes (flow/eco.tcl), then repairs antennas, reroutes what is
# left and places the fill again in a session of its own (eco_clean.tcl).
# It reads 5_2_route.odb and writes 5_4_eco.odb, and fails when its routing
# is not clean. ORFS's run target pipes the log through tee, so success is
# read from the databases it writes and from the logs.
$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_STAMPS)/eco.sha
	rm -f $@ $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/5_4_eco_route.odb
	$(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -s $(FLOW_RESULTS)/5_4_eco_route.odb
	! grep -E '^\[ERROR|^Error' $(FLOW_LOGS)/5_4_eco.log
	$(ORFS) run RUN_SCRIPT=flow/eco_clean.tcl RUN_LOG_NAME_STEM=5_4_eco_clean
	test -s $@ && test -s $(FLOW_RESULTS)/5_4_eco.sdc
	! grep -E '^\[ERROR|^Error' $(FLOW_LOGS)/5_4_eco_clean.log

# The final report starts from the ECO database. The platform places no
# density fill, so ORFS's fill step would only copy its input: the ECO
# database is copied in its place.
$(FLOW_RESULTS)/6_final.odb: $(FLOW_STAMPS)/final.sha
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/6_1_fill.odb
	cp $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/6_final.sdc
	$(ORFS) do-6_report elapsed

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(ORFS) do-gds

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
eco: $(FLOW_RESULTS)/5_4_eco.odb
final: $(FLOW_RESULTS)/6_final.odb
gds: $(FLOW_RESULTS)/6_final.gds
