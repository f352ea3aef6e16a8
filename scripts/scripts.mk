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

.PHONY: scan-sim bist-sim xcheck tm2 drop-map scripts-check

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

# Every check runs, and the target fails if any of them failed
scripts-check:
	@failed=0; for target in scan-sim bist-sim xcheck tm2 drop-map; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed=1; \
	done; exit $$failed
