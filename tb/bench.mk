# ============================================================================
# bench.mk   reference model cases and testbench runs
# ============================================================================

BENCH_BUILD   ?= build/tb/make
BENCH_RUNS    := virus crop,crop_edge conflict,window,beyond lock regs,apply,bist \
                 resets,reset_sweep,reset_gap restart rate_word \
                 straddle,short_restart,unmeasured_lock,reset_lock,catch_up long_lock \
                 lost_sof_early,derived_restart jam_measure,skid_stall
BENCH_SEED    ?= 1
BENCH_THREADS ?= 4

SRAM_VERILOG  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS   := $(SRAM_VERILOG)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                 $(SRAM_VERILOG)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                 $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

BENCH_RTL     := rtl/pilotfish_pkg.sv $(filter-out rtl/pilotfish_pkg.sv,$(wildcard rtl/*.sv))
BENCH_FILES   := tb/tb_pkg.sv tb/tb_ports.sv tb/tb_ahb_bus.sv tb/tb_ahb_master.sv \
                 tb/tb_stream_driver.sv tb/tb_panel_monitor.sv tb/tb_test.sv tb/tb_pilotfish_spl.sv

.PHONY: cases cases-check bench bench-build

# Regenerate the cases from the reference model
cases:
	python3 scripts/gen_cases.py --out tests/cases

# The committed cases must be what the model gives today
cases-check:
	python3 scripts/gen_cases.py --check --out tests/cases

bench-build: $(BENCH_BUILD)/obj/tb_pilotfish_spl

$(BENCH_BUILD)/obj/tb_pilotfish_spl: $(BENCH_RTL) $(BENCH_FILES) tb/sg13g2_slgcp_1.v
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
	  +define+FUNCTIONAL --timescale 1ns/1ps --top-module tb_pilotfish_spl \
	  -Mdir $(BENCH_BUILD)/obj -o tb_pilotfish_spl \
	  $(SRAM_MODELS) tb/sg13g2_slgcp_1.v $(BENCH_RTL) $(BENCH_FILES)

# Every run, with the clock period that sign-off adds.  A run may list several
# tests.  Verilator prints its own report after the bench's verdict, so the
# verdict is the last BENCH line.
bench: cases-check bench-build
	@failed=0; for run in $(BENCH_RUNS); do \
	  $(BENCH_BUILD)/obj/tb_pilotfish_spl +test=$$run +seed=$(BENCH_SEED) +period_ns=8.474 \
	    > $(BENCH_BUILD)/$$run.log 2>&1; \
	  verdict=$$(grep '^BENCH' $(BENCH_BUILD)/$$run.log | tail -n 1); \
	  seconds=$$(sed -n 's/.*walltime \([0-9.]*\) s;.*/\1/p' $(BENCH_BUILD)/$$run.log); \
	  echo "$$run: $$verdict ($$seconds s)"; \
	  case "$$verdict" in "BENCH PASS") ;; *) failed=1 ;; esac; \
	done; exit $$failed
