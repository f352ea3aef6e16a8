# ============================================================================
# Makefile   build, check and sign off the splitter
# ============================================================================

SHELL := /bin/bash
CONFIG = signoff/pilotfish_spl.toml

include flow/flow.mk
include scripts/scripts.mk

.PHONY: all bench front early check-floorplan model proof ci signoff

all: place

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

front:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/front

bench: front

model:
	$(MAKE) -C models model

proof:
	$(MAKE) -C formal proof

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------

early: place
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb

check-floorplan: place
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb openroad -exit -no_splash scripts/check_floorplan.tcl

ci:
	bash .ci/run

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Rebuilds the layout from the committed files, then runs every check of
# the sign-off command and the project's own scripts, which take the
# parasitics and drop of that sign-off run
signoff: gds
	signoff run $(CONFIG)
	$(MAKE) scripts-check SIGNOFF_OUT=build/signoff/pilotfish_spl
