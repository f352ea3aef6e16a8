# ============================================================================
# scripts.mk   project checks on the final netlist and layout
# ============================================================================

SCRIPTS_RESULTS ?= build/flow/results/ihp-sg13g2/pilotfish_spl/base
FINAL_ODB       ?= $(SCRIPTS_RESULTS)/6_final.odb
FINAL_NETLIST   ?= $(FINAL_ODB)
SCRIPTS_THREADS ?= 3

# A sign-off run's output folder; when set, the drop maps come from its
# ir/NET.voltage.csv instead of OpenROAD's own analysis
SIGNOFF_OUT     ?=
DROP_OUT        ?= build/scripts/drop

FINAL_GDS       ?= $(basename $(FINAL_ODB)).gds
HANDOFF_DIR     ?= build/handoff
SIGNOFF_RUN     ?= build/signoff/pilotfish_spl
SCRIPTS_RECORD  ?= build/scripts/results.txt
CLOCK_WORK      ?= build/scripts/clock

# Parasitics for the clock report, %s standing for the sign-off corner
# (slow_1p08V_125C, fast_1p32V_m40C). A sign-off run's own extraction is
# used when SIGNOFF_OUT is set; otherwise the report extracts the routed
# database itself.
CLOCK_SPEF      ?= $(if $(SIGNOFF_OUT),$(SIGNOFF_OUT)/parasitics/%s.spef)

# Margins at the macro pins: setup, hold and slew in ns, load in fF
CLOCK_MARGIN      ?= 0.05
CLOCK_LOAD_MARGIN ?= 5.0

# Layout pictures, drawn by KLayout's Python module
PICTURE_OUT     ?= build/scripts/pictures
KLAYOUT_PYTHON  ?= $(or $(PYTHON_EXE),python3)

.PHONY: scan-sim bist-sim xcheck tm2 drop-map floorplan-final fences clock-report pictures handoff scripts-check

# ----------------------------------------------------------------------------
# Netlist simulations
# ----------------------------------------------------------------------------

scan-sim:
	scripts/scan_shift_sim $(FINAL_NETLIST) --threads $(SCRIPTS_THREADS)

bist-sim:
	scripts/bist_sim $(FINAL_NETLIST) --threads $(SCRIPTS_THREADS)

xcheck:
	scripts/xcheck_sim

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

tm2:
	scripts/tm2_spacing $(FINAL_ODB)

drop-map:
	scripts/drop_map $(FINAL_ODB) --out $(DROP_OUT) --threads $(SCRIPTS_THREADS) \
	  $(if $(SIGNOFF_OUT),--signoff $(SIGNOFF_OUT))

floorplan-final:
	CHECK_ODB=$(FINAL_ODB) openroad -exit -no_splash scripts/check_floorplan.tcl

# Fences are read from the database that global placement started from
fences:
	CHECK_ODB=$(FINAL_ODB) FENCE_ODB=$(SCRIPTS_RESULTS)/3_2_place_iop.odb \
	  openroad -exit -no_splash -threads 1 scripts/check_fences.tcl

clock-report:
	CLOCK_ODB=$(FINAL_ODB) CLOCK_WORK=$(CLOCK_WORK) $(if $(CLOCK_SPEF),CLOCK_SPEF=$(CLOCK_SPEF)) \
	  CLOCK_MARGIN=$(CLOCK_MARGIN) CLOCK_LOAD_MARGIN=$(CLOCK_LOAD_MARGIN) \
	  openroad -exit -no_splash -threads $(SCRIPTS_THREADS) scripts/clock_report.tcl

# The layout without fill cells, with cell density, clock tree and grid, and
# the clock tree alone over the macro outlines
pictures:
	@mkdir -p $(PICTURE_OUT)
	LAYOUT_ODB=$(FINAL_ODB) LAYOUT_MARKS=$(PICTURE_OUT)/clock.txt \
	  openroad -exit -no_splash scripts/clock_geometry.tcl
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $(FINAL_GDS) $(PICTURE_OUT)/layout.png \
	  --view layout --clock $(PICTURE_OUT)/clock.txt
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $(FINAL_GDS) $(PICTURE_OUT)/clock_tree.png \
	  --view clock --clock $(PICTURE_OUT)/clock.txt

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views come from the sign-off run that judged FINAL_ODB, and the
# target fails on any missing input or check
handoff:
	HANDOFF_ODB=$(FINAL_ODB) HANDOFF_GDS=$(FINAL_GDS) HANDOFF_DIR=$(HANDOFF_DIR) SIGNOFF_RUN=$(SIGNOFF_RUN) \
	  SCRIPTS_RECORD=$(SCRIPTS_RECORD) HANDOFF_THREADS=$(SCRIPTS_THREADS) scripts/handoff

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------

# Every check runs, and the target fails if any of them failed. Each
# check's output goes to its log, and its verdict to SCRIPTS_RECORD, which
# the run records and the hand-off quote.
scripts-check:
	@mkdir -p $(dir $(SCRIPTS_RECORD))logs
	@echo "$(FINAL_ODB) $$(sha256sum $(FINAL_ODB) | cut -c1-16), commit $$(git rev-parse --short HEAD)" > $(SCRIPTS_RECORD).new
	@failed=0; for target in scan-sim bist-sim xcheck tm2 drop-map floorplan-final fences clock-report; do \
	  log=$(dir $(SCRIPTS_RECORD))logs/$$target.log; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target > $$log 2>&1; then verdict=PASS; \
	  else verdict=FAIL; failed=1; fi; \
	  cat $$log; \
	  printf '%-5s %-16s %s\n' $$verdict $$target "$$(grep -E 'PASS|FAIL' $$log | grep -v '^make' | tail -n 1 | cut -c1-150)" >> $(SCRIPTS_RECORD).new; \
	done; mv $(SCRIPTS_RECORD).new $(SCRIPTS_RECORD); cat $(SCRIPTS_RECORD); exit $$failed
