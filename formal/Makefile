# ============================================================================
# Makefile   proofs of RTL changes, the counter clear and mutants
# ============================================================================

SBY       ?= sby
BUILD     ?= $(CURDIR)/../build/formal
RTL       := $(CURDIR)/../rtl

# config_cdc as it stood before its bounds were selected by immediate. Its
# register port side is replaced by the current one, so the two differ only
# in the core side.
REFERENCE := efc325a

SOURCES := pilotfish_pkg.sv sync_cell.sv reset_sync.sv config_cdc.sv

.PHONY: proof bounds bounds-fault bounds-apart bounds-apart-fault jam-raster jam-slot jam-rate overrun overrun-fault clear clear-fault \
        pacer pacer-fault bound bound-fault words words-fault reset-split reset-split-before reset-split-fault \
        write-first write-first-fault skid-full skid-full-fault crop-rule crop-rule-fault \
        retime retime-plain retime-fault write-check write-check-fault

proof: bounds bounds-fault bounds-apart bounds-apart-fault jam-raster jam-slot jam-rate overrun overrun-fault clear clear-fault \
       pacer pacer-fault bound bound-fault words words-fault reset-split reset-split-before reset-split-fault \
       write-first write-first-fault skid-full skid-full-fault crop-rule crop-rule-fault \
       retime retime-plain retime-fault write-check write-check-fault

# ----------------------------------------------------------------------------
# Bounds selection in config_cdc
# ----------------------------------------------------------------------------

$(BUILD)/bounds $(BUILD)/bounds_fault $(BUILD)/bounds_apart $(BUILD)/bounds_apart_fault:
	mkdir -p $@

$(BUILD)/%/config_cdc_reference.sv: $(RTL)/config_cdc.sv Makefile | $(BUILD)/%
	{ awk '/^  \/\/ Core side handshake$$/ { exit } NR > 1 { print previous } { previous = $$0 }' $(RTL)/config_cdc.sv; \
	  git -C $(CURDIR) show $(REFERENCE):rtl/config_cdc.sv \
	    | awk '/^  \/\/ Core side handshake$$/ { found = 1; print previous } found { print } { previous = $$0 }'; } \
	  | sed 's/^module config_cdc$$/module config_cdc_reference/' > $@
	grep -c '^  // Core side handshake$$' $@ | grep -qx 1
	grep -q '^module config_cdc_reference$$' $@

bounds: $(BUILD)/bounds/config_cdc_reference.sv
	cp $(addprefix $(RTL)/,$(SOURCES)) config_cdc_bounds.sv config_cdc_bounds.sby $(BUILD)/bounds/
	cd $(BUILD)/bounds && $(SBY) -f config_cdc_bounds.sby prove

# HCLK and clk_core as independent clocks, closed by k-induction with the
# invariants of the handshake after a core reset
bounds-apart: $(BUILD)/bounds_apart/config_cdc_reference.sv
	cp $(addprefix $(RTL)/,$(SOURCES)) config_cdc_bounds.sv config_cdc_bounds.sby $(BUILD)/bounds_apart/
	cd $(BUILD)/bounds_apart && $(SBY) -f config_cdc_bounds.sby apart

# Bounds loaded ahead of switching alone miss a crop change through the
# jam, so the miter must fail on them, with the clocks tied and apart.
bounds-fault:       FAULT_DIR  = bounds_fault
bounds-fault:       FAULT_TASK = fault
bounds-apart-fault: FAULT_DIR  = bounds_apart_fault
bounds-apart-fault: FAULT_TASK = apart_fault

bounds-fault: $(BUILD)/bounds_fault/config_cdc_reference.sv
bounds-apart-fault: $(BUILD)/bounds_apart_fault/config_cdc_reference.sv

bounds-fault bounds-apart-fault:
	cp $(addprefix $(RTL)/,$(SOURCES)) config_cdc_bounds.sv config_cdc_bounds.sby $(BUILD)/$(FAULT_DIR)/
	sed -i 's/|| holding\[p\];/|| 1'"'"'b0;/' $(BUILD)/$(FAULT_DIR)/config_cdc.sv
	grep -c "|| 1'b0" $(BUILD)/$(FAULT_DIR)/config_cdc.sv | grep -qx 1
	cd $(BUILD)/$(FAULT_DIR) && { $(SBY) -f config_cdc_bounds.sby $(FAULT_TASK) > fault.log 2>&1; \
	  grep -q 'DONE (FAIL' fault.log || { echo "planted fault not found"; exit 1; }; }
	@echo "$@: planted fault found: $$(grep -m1 'failed assertion' $(BUILD)/$(FAULT_DIR)/fault.log)"

# ----------------------------------------------------------------------------
# Line start and write arming after a jam
# ----------------------------------------------------------------------------

# Each unit against its RTL before the fixes of design review F8 and F9. The
# prove task must pass; the plain task drops the miter's assumption or
# widens its claim to plain equality, and must fail.
JAM_REFERENCE := efc325a

jam-raster: UNIT = raster_gen
jam-slot:   UNIT = slot_control

# The raster's reference also gets the catch-up mend of commit 0649cc9, a
# cut line ending on its last active pixel, so that the two differ only in
# the jam fix.
jam-raster: REFERENCE_EDIT = perl -0pi -e \
  's/(  logic \[H_BITS:0\]   h_end;\n)/$$1  logic [H_BITS:0]   active_last;\n/; \
   s/>= h_end;/>= active_last;/; \
   s/(      h_end         <= .0;\n)/$$1      active_last   <= '"'"'0;\n/; \
   s/(        v_last <= cfg.v_total - 1.b1;\n)/$$1\n      if (h_end == '"'"'0)\n        active_last <= '"'"'0;\n      else\n        active_last <= h_end - 1'"'"'b1;\n/' \
  $(BUILD)/$@/$(UNIT)_old.sv && test $$(grep -c active_last $(BUILD)/$@/$(UNIT)_old.sv) = 5
jam-slot:   REFERENCE_EDIT = true

jam-raster jam-slot:
	mkdir -p $(BUILD)/$@
	git -C $(CURDIR) show $(JAM_REFERENCE):rtl/$(UNIT).sv \
	  | sed 's/^module $(UNIT)$$/module $(UNIT)_old/' > $(BUILD)/$@/$(UNIT)_old.sv
	grep -q '^module $(UNIT)_old$$' $(BUILD)/$@/$(UNIT)_old.sv
	$(REFERENCE_EDIT)
	cp $(RTL)/pilotfish_pkg.sv $(RTL)/$(UNIT).sv $(subst jam-,jam_,$@).sv $(subst jam-,jam_,$@).sby $(BUILD)/$@/
	cd $(BUILD)/$@ && $(SBY) -f $(subst jam-,jam_,$@).sby prove
	cd $(BUILD)/$@ && { $(SBY) -f $(subst jam-,jam_,$@).sby plain > plain.log 2>&1; \
	  grep -q 'DONE (FAIL' plain.log || { echo "plain property held: the miter cannot fail"; exit 1; }; }
	@echo "$@: proven; plain property fails: $$(grep -m1 'failed assertion\|Assert failed' $(BUILD)/$@/plain.log)"

# rate_recovery has changed its lock point pairing since that RTL, so its
# write-side opening is proved on the unit alone. The plain task claims
# frame_open in every cycle, and must fail.
jam-rate:
	mkdir -p $(BUILD)/$@
	cp $(RTL)/pilotfish_pkg.sv $(RTL)/rate_recovery.sv jam_rate.sv jam_rate.sby $(BUILD)/$@/
	cd $(BUILD)/$@ && $(SBY) -f jam_rate.sby prove
	cd $(BUILD)/$@ && { $(SBY) -f jam_rate.sby plain > plain.log 2>&1; \
	  grep -q 'DONE (FAIL' plain.log || { echo "plain property held: the claim cannot fail"; exit 1; }; }
	@echo "$@: proven; plain property fails: $$(grep -m1 'failed assertion\|Assert failed' $(BUILD)/$@/plain.log)"

# ----------------------------------------------------------------------------
# Overrun count one cycle after the refusal
# ----------------------------------------------------------------------------

# slot_control as it stood before its refusal was registered ahead of the
# overrun count. The prove task must pass; the fault task counts a refusal
# that comes in the cycle of a counter clear, and must fail.
OVERRUN_REFERENCE := 3867b2a

define overrun_setup
	mkdir -p $(BUILD)/$@
	git -C $(CURDIR) show $(OVERRUN_REFERENCE):rtl/slot_control.sv \
	  | sed 's/^module slot_control$$/module slot_control_reference/' > $(BUILD)/$@/slot_control_reference.sv
	grep -q '^module slot_control_reference$$' $(BUILD)/$@/slot_control_reference.sv
	cp $(RTL)/pilotfish_pkg.sv $(RTL)/slot_control.sv overrun_slot.sv overrun_slot.sby $(BUILD)/$@/
endef

overrun:
	$(overrun_setup)
	cd $(BUILD)/$@ && $(SBY) -f overrun_slot.sby prove

overrun-fault:
	$(overrun_setup)
	sed -i 's/refused <= refuse & ~counters_clear;/refused <= refuse;/' $(BUILD)/$@/slot_control.sv
	grep -c 'refused <= refuse;' $(BUILD)/$@/slot_control.sv | grep -qx 1
	cd $(BUILD)/$@ && { $(SBY) -f overrun_slot.sby fault > fault.log 2>&1; \
	  grep -q 'DONE (FAIL' fault.log || { echo "planted fault not found"; exit 1; }; }
	@echo "planted fault found: $$(grep -m1 'failed assertion\|Assert failed' $(BUILD)/$@/fault.log)"

# ----------------------------------------------------------------------------
# Counter clear against the write-side clear, top level
# ----------------------------------------------------------------------------

# The SRAM and clock gate wrappers are read with their bodies cut off, so
# they enter as blackboxes and need no kit models.
BLACKBOXES := sram_512x64 sram_512x32 clock_gate

define clear_setup
	mkdir -p $(BUILD)/$@
	cp $(RTL)/*.sv counters_clear.sv counters_clear.sby $(BUILD)/$@/
	for module in $(BLACKBOXES); do \
	  sed '/^);$$/,/^endmodule$$/{/^);$$/!{/^endmodule$$/!d}}' $(RTL)/$$module.sv > $(BUILD)/$@/$$module.sv; \
	  grep -A1 '^);$$' $(BUILD)/$@/$$module.sv | grep -qx endmodule; \
	done
endef

# The cover task must reach a clear on every panel, one with the jam as the
# only cause of the write-side clear, and one of a count above zero
clear:
	$(clear_setup)
	cd $(BUILD)/$@ && $(SBY) -f counters_clear.sby prove
	cd $(BUILD)/$@ && $(SBY) -f counters_clear.sby cover

# The counter clear a cycle after the jam, as a register stage added for
# timing would make it, must fail. The second task keeps only the claims of
# the clear cycle, so that they are seen to fail too.
clear-fault:
	$(clear_setup)
	sed -i -e 's/^  logic \[PANELS-1:0\] pending;$$/&\n  logic [PANELS-1:0] clear_early;/' \
	  -e "s/^      counters_clear <= '0;$$/&\n      clear_early    <= '0;/" \
	  -e 's/^        counters_clear\[p\] <= compare && enabling\[p\];$$/        clear_early[p]    <= compare \&\& enabling[p];\n        counters_clear[p] <= clear_early[p];/' \
	  $(BUILD)/$@/config_cdc.sv
	grep -c 'clear_early' $(BUILD)/$@/config_cdc.sv | grep -qx 4
	cd $(BUILD)/$@ && for task in fault fault_same; do \
	  $(SBY) -f counters_clear.sby $$task > $$task.log 2>&1; \
	  grep -q 'DONE (FAIL' $$task.log || { echo "planted fault not found by $$task"; exit 1; }; \
	  echo "planted fault found by $$task: $$(grep -m1 'failed assertion' $$task.log)"; \
	done

# ----------------------------------------------------------------------------
# Survivors of the mutant check
# ----------------------------------------------------------------------------

# Each mutant is planted by mutants.pl in a copy of the RTL unit, which the
# miter runs against the unit itself. The prove task must pass; the fault
# task drops one assumption or moves the change to a register that a port
# shows, and must fail.

# Ctl 94, panel 0's pixel_tick without its reset, against the rate
# recovery and raster of one panel. The fault task takes the reset off
# phase_error instead.
PACER_SOURCES := pilotfish_pkg.sv reset_sync.sv rate_recovery.sv raster_gen.sv

pacer: PACER_MUTANT = pacer
pacer: PACER_TASK   = prove
pacer-fault: PACER_MUTANT = pacer_fault
pacer-fault: PACER_TASK   = fault

pacer pacer-fault:
	mkdir -p $(BUILD)/$@
	cp $(addprefix $(RTL)/,$(PACER_SOURCES)) pacer_reset.sv pacer_reset.sby $(BUILD)/$@/
	perl mutants.pl $(PACER_MUTANT) < $(RTL)/rate_recovery.sv > $(BUILD)/$@/rate_recovery_mutant.sv
	cd $(BUILD)/$@ && { $(SBY) -f pacer_reset.sby $(PACER_TASK) > $(PACER_TASK).log 2>&1; \
	  status=$$?; tail -3 $(PACER_TASK).log; \
	  if [ $(PACER_TASK) = prove ]; then [ $$status = 0 ]; \
	  else grep -q 'DONE (FAIL' $(PACER_TASK).log || { echo "planted fault not found"; exit 1; }; fi; }

# Ctl 97 and all 9, on the core side of config_cdc, the input port and
# panel 0's write path (with its requester for all 9). Clock gates become
# register enables, because the proofs run without multiclock.
WRITE_SOURCES := pilotfish_pkg.sv sync_cell.sv reset_sync.sv config_cdc.sv input_port.sv \
                 slot_control.sv bank_arbiter.sv read_requester.sv
GATED_SOURCES := crop_realign.sv write_skid.sv

bound bound-fault:       WRITE_MUTANT = bound
bound bound-fault:       WRITE_MITER  = write_bound
words words-fault:       WRITE_MUTANT = words
words words-fault:       WRITE_MITER  = read_words
bound words:             WRITE_TASK   = prove
bound-fault words-fault: WRITE_TASK   = fault

bound bound-fault words words-fault:
	mkdir -p $(BUILD)/$@
	cp $(addprefix $(RTL)/,$(WRITE_SOURCES)) write_side.sv $(WRITE_MITER).sv $(WRITE_MITER).sby $(BUILD)/$@/
	for unit in $(GATED_SOURCES:.sv=); do perl mutants.pl gates < $(RTL)/$$unit.sv > $(BUILD)/$@/$$unit.sv; done
	perl mutants.pl $(WRITE_MUTANT) < $(RTL)/config_cdc.sv > $(BUILD)/$@/config_cdc_mutant.sv
	cd $(BUILD)/$@ && { $(SBY) -f $(WRITE_MITER).sby $(WRITE_TASK) > $(WRITE_TASK).log 2>&1; \
	  status=$$?; tail -3 $(WRITE_TASK).log; \
	  if [ $(WRITE_TASK) = prove ]; then [ $$status = 0 ]; \
	  else grep -q 'DONE (FAIL' $(WRITE_TASK).log || { echo "planted fault not found"; exit 1; }; fi; }

# ----------------------------------------------------------------------------
# Apply under an asynchronous HRESETn assertion
# ----------------------------------------------------------------------------

# The register port and config_cdc are flattened to gates, and
# reset_split.py gives every flip-flop its own view of HRESETn, which the
# harness lets take the fall at either side of the edge. The core side drops
# out behind a free acknowledge and core_active. The prove task closes by
# k-induction on the current RTL. The RTL before the register file lost its
# HRESETn clear (commit 92182b9) and the current RTL with a clear that moves
# the copy select under a capture must both fail the bmc task.
SPLIT_BEFORE  := 92182b9
SPLIT_SOURCES := pilotfish_pkg.sv sync_cell.sv ahb_regs.sv config_cdc.sv
SPLIT_EXPOSE  := u_config_cdc.copy=copy u_config_cdc.current=current u_config_cdc.landed=landed \
                 u_config_cdc.touched=touched u_config_cdc.held_valid=held_valid \
                 u_config_cdc.apply_request=apply_request
SPLIT_INVARIANT := u_config_cdc.waiting=waiting registers=registers \
                 u_ahb_regs.write_pending=write_pending u_ahb_regs.write_address=write_address \
                 u_ahb_regs.u_bus_reset_sync.stage1=bus_first bus_running=bus_running \
                 u_reference.write_pending=reference_pending u_reference.write_address=reference_address \
                 u_reference.u_bus_reset_sync.stage1=reference_first \
                 u_reference.u_bus_reset_sync.stage2=reference_running

reset-split:        SPLIT_DEFINES = 
reset-split:        SPLIT_PORTS   = $(SPLIT_EXPOSE) $(SPLIT_INVARIANT)
reset-split-before: SPLIT_DEFINES = -D BEFORE
reset-split-before: SPLIT_PORTS   = $(SPLIT_EXPOSE)
reset-split-fault:  SPLIT_DEFINES = 
reset-split-fault:  SPLIT_PORTS   = $(SPLIT_EXPOSE)

define split_netlist
	cp reset_split_design.sv reset_split.sv reset_split.sby $(BUILD)/$@/
	cd $(BUILD)/$@ && yosys -q -l netlist.log -p "read_slang $(SPLIT_DEFINES) $(SPLIT_SOURCES) reset_split_design.sv --top reset_split_design; \
	  hierarchy -top reset_split_design; proc; flatten; \
	  expose $(foreach port,$(SPLIT_PORTS),w:$(firstword $(subst =, ,$(port)))); \
	  cutpoint w:u_config_cdc.acknowledge w:u_config_cdc.core_active; \
	  opt -fast; techmap; opt_clean; write_json netlist.json"
	cd $(BUILD)/$@ && python3 $(CURDIR)/reset_split.py netlist.json reset_split_cut.json reset_split_sizes.vh \
	  --expose $(SPLIT_PORTS)
endef

reset-split:
	mkdir -p $(BUILD)/$@
	cp $(addprefix $(RTL)/,$(SPLIT_SOURCES)) $(BUILD)/$@/
	$(split_netlist)
	cd $(BUILD)/$@ && $(SBY) -f reset_split.sby prove

reset-split-before:
	mkdir -p $(BUILD)/$@
	for source in $(SPLIT_SOURCES); do git -C $(CURDIR) show $(SPLIT_BEFORE):rtl/$$source > $(BUILD)/$@/$$source; done
	$(split_netlist)
	cd $(BUILD)/$@ && { $(SBY) -f reset_split.sby bmc > bmc.log 2>&1; \
	  grep -q 'DONE (FAIL' bmc.log || { echo "the RTL before the change passed"; exit 1; }; }
	@echo "$@: fails as it must: $$(grep -m1 'failed assertion' $(BUILD)/$@/bmc.log)"

reset-split-fault:
	mkdir -p $(BUILD)/$@
	cp $(addprefix $(RTL)/,$(SPLIT_SOURCES)) $(BUILD)/$@/
	perl -0pi -e 's/      if \(!apply_request\) begin\n        current <= 1.b0;\n      end/      current <= 1'"'"'b0;/' $(BUILD)/$@/config_cdc.sv
	grep -c "^      current <= 1'b0;" $(BUILD)/$@/config_cdc.sv | grep -qx 1
	$(split_netlist)
	cd $(BUILD)/$@ && { $(SBY) -f reset_split.sby bmc > bmc.log 2>&1; \
	  grep -q 'DONE (FAIL' bmc.log || { echo "planted fault not found"; exit 1; }; }
	@echo "$@: planted fault found: $$(grep -m1 'failed assertion' $(BUILD)/$@/bmc.log)"

# ----------------------------------------------------------------------------
# Word 0 flag of the realigner
# ----------------------------------------------------------------------------

# The realigner and slot control against the pair of commit c62a862, which
# compared the write address with zero in slot control. The prove task
# closes by k-induction. The fault task flushes a flag decoded from the
# wrong word and must fail.
FIRST_REFERENCE := c62a862

define first_setup
	mkdir -p $(BUILD)/$@
	for unit in crop_realign slot_control; do \
	  git -C $(CURDIR) show $(FIRST_REFERENCE):rtl/$$unit.sv \
	    | sed "s/^module $$unit$$/module $${unit}_reference/" > $(BUILD)/$@/$${unit}_reference.sv; \
	  grep -q "^module $${unit}_reference$$" $(BUILD)/$@/$${unit}_reference.sv; \
	done
	perl mutants.pl gates < $(BUILD)/$@/crop_realign_reference.sv > $(BUILD)/$@/crop_realign_gated.sv
	mv $(BUILD)/$@/crop_realign_gated.sv $(BUILD)/$@/crop_realign_reference.sv
	perl mutants.pl gates < $(RTL)/crop_realign.sv > $(BUILD)/$@/crop_realign.sv
	cp $(RTL)/pilotfish_pkg.sv $(RTL)/slot_control.sv write_first.sv write_first.sby $(BUILD)/$@/
endef

write-first:
	$(first_setup)
	cd $(BUILD)/$@ && $(SBY) -f write_first.sby prove

write-first-fault:
	$(first_setup)
	sed -i "s/: (word == ADDR_BITS'(1));/: (word == '0);/" $(BUILD)/$@/crop_realign.sv
	grep -c ": (word == '0);" $(BUILD)/$@/crop_realign.sv | grep -qx 1
	cd $(BUILD)/$@ && { $(SBY) -f write_first.sby fault > fault.log 2>&1; \
	  grep -q 'DONE (FAIL' fault.log || { echo "planted fault not found"; exit 1; }; }
	@echo "$@: planted fault found: $$(grep -m1 'failed assertion' $(BUILD)/$@/fault.log)"

# ----------------------------------------------------------------------------
# No push into a full write skid buffer
# ----------------------------------------------------------------------------

# Panel 0's write path from the input port to its arbiters. The reader,
# panels 1 and 2 and the configuration are free, but for the crop rule that
# crop-rule below proves. The prove task closes by pdr, and the cover task must reach a full
# buffer. The plain task drops the crop rule, and the fault task keeps back
# one entry instead of two, so that the tail word of an unaligned crop finds
# the buffer full. Both must fail on the push claim. Each run stops at the
# 40 minute timeout of the .sby file, which counts as not proved.
SKID_SOURCES := pilotfish_pkg.sv input_port.sv slot_control.sv bank_arbiter.sv

define skid_setup
	mkdir -p $(BUILD)/$@
	cp $(addprefix $(RTL)/,$(SKID_SOURCES)) skid_full.sv skid_full.sby $(BUILD)/$@/
	for unit in crop_realign write_skid; do perl mutants.pl gates < $(RTL)/$$unit.sv > $(BUILD)/$@/$$unit.sv; done
endef

skid-full:
	$(skid_setup)
	cd $(BUILD)/$@ && $(SBY) -f skid_full.sby prove
	cd $(BUILD)/$@ && $(SBY) -f skid_full.sby cover

skid-full-fault:
	$(skid_setup)
	cd $(BUILD)/$@ && { $(SBY) -f skid_full.sby plain > plain.log 2>&1; \
	  grep -q 'DONE (FAIL' plain.log || { echo "plain claim held: the crop rule is not needed"; exit 1; }; }
	@echo "$@: plain claim fails: $$(grep -m1 'failed assertion' $(BUILD)/$@/plain.log)"
	sed -i 's/localparam int LATER_WORDS  = 2;/localparam int LATER_WORDS  = 1;/' $(BUILD)/$@/write_skid.sv
	grep -c 'LATER_WORDS  = 1;' $(BUILD)/$@/write_skid.sv | grep -qx 1
	cd $(BUILD)/$@ && { $(SBY) -f skid_full.sby fault > fault.log 2>&1; \
	  grep -q 'DONE (FAIL' fault.log || { echo "planted fault not found"; exit 1; }; }
	@echo "$@: planted fault found: $$(grep -m1 'failed assertion' $(BUILD)/$@/fault.log)"

# The crop rule that skid-full takes, proved on config_cdc whole with HCLK
# and clk_core apart, by k-induction. The fault task drops the jam of a crop
# change from the write side's copy, with the clocks tied, and must fail.
CROP_SOURCES := pilotfish_pkg.sv sync_cell.sv reset_sync.sv config_cdc.sv

define crop_setup
	mkdir -p $(BUILD)/$@
	cp $(addprefix $(RTL)/,$(CROP_SOURCES)) crop_change.sv crop_change.sby $(BUILD)/$@/
endef

crop-rule:
	$(crop_setup)
	cd $(BUILD)/$@ && $(SBY) -f crop_change.sby prove

crop-rule-fault:
	$(crop_setup)
	sed -i 's/^        jam_write\[p\] <= (compare && enabling\[p\]) || (decide\[p\] && changed\[p\]);$$/        jam_write[p] <= compare \&\& enabling[p];/' $(BUILD)/$@/config_cdc.sv
	grep -c '^        jam_write\[p\] <= compare && enabling\[p\];$$' $(BUILD)/$@/config_cdc.sv | grep -qx 1
	cd $(BUILD)/$@ && { $(SBY) -f crop_change.sby fault > fault.log 2>&1; \
	  grep -q 'DONE (FAIL' fault.log || { echo "planted fault not found"; exit 1; }; }
	@echo "$@: planted fault found: $$(grep -m1 'failed assertion' $(BUILD)/$@/fault.log)"

# ----------------------------------------------------------------------------
# Lock point targets loaded off the frame start
# ----------------------------------------------------------------------------

# rate_recovery against its RTL of commit 3443bf3, before the frame start was
# taken off the enables of the lock point queue's entries and of the derived
# lock point's target. The reference takes the later change that keeps a
# line start of the jam cycle out of the phase detector (line_sent), so
# that the two differ only in the retime. The prove task claims every output equal from reset on
# (k-induction); the plain task claims those registers equal in every cycle,
# and must fail, since the current unit writes them in cycles in which the
# reference does not; the fault task loads the derived lock point at a frame
# start that the restart takes, and must fail.
RETIME_REFERENCE := 3443bf3

define retime_setup
	mkdir -p $(BUILD)/$@
	git -C $(CURDIR) show $(RETIME_REFERENCE):rtl/rate_recovery.sv \
	  | sed 's/^module rate_recovery$$/module rate_recovery_old/' > $(BUILD)/$@/rate_recovery_old.sv
	grep -q '^module rate_recovery_old$$' $(BUILD)/$@/rate_recovery_old.sv
	perl -0pi -e 's/else if \(active_start\)/else if (line_sent)/; s/(lock_exact \&\& |= )active_start \&\&/$$1line_sent \&\&/g; s/(\n  assign active_frame = [^\n]*\n)/$$1  logic line_sent;\n  assign line_sent = active_start \&\& !jam;\n/' $(BUILD)/$@/rate_recovery_old.sv
	grep -c line_sent $(BUILD)/$@/rate_recovery_old.sv | grep -qx 8
	cp $(RTL)/pilotfish_pkg.sv $(RTL)/rate_recovery.sv rate_retime.sv rate_retime.sby $(BUILD)/$@/
endef

retime:
	$(retime_setup)
	cd $(BUILD)/$@ && $(SBY) -f rate_retime.sby prove

retime-plain:
	$(retime_setup)
	cd $(BUILD)/$@ && { $(SBY) -f rate_retime.sby plain > plain.log 2>&1; \
	  grep -q 'DONE (FAIL' plain.log || { echo "plain claim held: the registers never differ"; exit 1; }; }
	@echo "$@: plain claim fails: $$(grep -m1 'failed assertion' $(BUILD)/$@/plain.log)"

retime-fault:
	$(retime_setup)
	sed -i 's/bridge_start \&\& !halt \&\& !frame_take;/bridge_start \&\& !halt;/' $(BUILD)/$@/rate_recovery.sv
	grep -q 'bridge_load  = bridge_start && !halt;' $(BUILD)/$@/rate_recovery.sv
	cd $(BUILD)/$@ && { $(SBY) -f rate_retime.sby fault > fault.log 2>&1; \
	  grep -q 'DONE (FAIL' fault.log || { echo "planted fault not found"; exit 1; }; }
	@echo "$@: planted fault found: $$(grep -m1 'failed assertion' $(BUILD)/$@/fault.log)"

# ----------------------------------------------------------------------------
# Clear and push at the end of the write check
# ----------------------------------------------------------------------------

# slot_control and write_skid against their RTL of commit ae7b3f1, before the
# clear was taken to the end of the write check and the ready sum counted
# the offered word. The prove task claims every output and register equal,
# and the ready sum no higher and different only with a refused offer
# (k-induction). The fault tasks take the clear off the write accept, and
# the W1 word out of the ready sum, and each must fail.
CHECK_REFERENCE := ae7b3f1

define check_setup
	mkdir -p $(BUILD)/$@
	for unit in slot_control write_skid; do \
	  git -C $(CURDIR) show $(CHECK_REFERENCE):rtl/$$unit.sv \
	    | sed "s/^module $$unit$$/module $${unit}_reference/" > $(BUILD)/$@/$${unit}_reference.sv; \
	  grep -q "^module $${unit}_reference$$" $(BUILD)/$@/$${unit}_reference.sv; \
	done
	perl mutants.pl gates < $(BUILD)/$@/write_skid_reference.sv > $(BUILD)/$@/write_skid_gated.sv
	mv $(BUILD)/$@/write_skid_gated.sv $(BUILD)/$@/write_skid_reference.sv
	perl mutants.pl gates < $(RTL)/write_skid.sv > $(BUILD)/$@/write_skid.sv
	cp $(RTL)/pilotfish_pkg.sv $(RTL)/slot_control.sv write_check.sv write_check.sby $(BUILD)/$@/
endef

write-check:
	$(check_setup)
	cd $(BUILD)/$@ && $(SBY) -f write_check.sby prove

write-check-fault:
	$(check_setup)
	cp $(BUILD)/$@/slot_control.sv $(BUILD)/$@/slot_control.keep
	sed -i 's/^  assign write_accept = ~clear & attempt & allowed;$$/  assign write_accept = attempt \& allowed;/' $(BUILD)/$@/slot_control.sv
	grep -c '^  assign write_accept = attempt & allowed;$$' $(BUILD)/$@/slot_control.sv | grep -qx 1
	cd $(BUILD)/$@ && { $(SBY) -f write_check.sby fault > fault.log 2>&1; \
	  grep -q 'DONE (FAIL' fault.log || { echo "planted fault not found"; exit 1; }; }
	@echo "$@: planted fault in the accept found: $$(grep -m1 'failed assertion' $(BUILD)/$@/fault.log)"
	mv $(BUILD)/$@/slot_control.keep $(BUILD)/$@/slot_control.sv
	sed -i 's/\((COUNT_BITS+1).\)(offer & ~flush)/\1(pop)/' $(BUILD)/$@/write_skid.sv
	grep -c '(COUNT_BITS+1).(pop) - (COUNT_BITS+1).(pop);$$' $(BUILD)/$@/write_skid.sv | grep -qx 1
	cd $(BUILD)/$@ && { $(SBY) -f write_check.sby fault > skid_fault.log 2>&1; \
	  grep -q 'DONE (FAIL' skid_fault.log || { echo "planted fault not found"; exit 1; }; }
	@echo "$@: planted fault in the ready sum found: $$(grep -m1 'failed assertion' $(BUILD)/$@/skid_fault.log)"
