# ---------------------------------------------------------------------------
# Makefile   Unit testbenches and the core stream comparison
# ---------------------------------------------------------------------------

SHELL := /bin/bash

.PHONY: all control decider lanes reference spectral_avg timing streams chip farrow_burst request_overlap

all: control decider lanes reference spectral_avg timing streams chip farrow_burst request_overlap

RTL   := ../../rtl
BUILD ?= $(abspath ../../build)/unit

control:
	$(MAKE) -C control

reference:
	$(MAKE) -C reference
	python3 reference/reacquire_cases.py

decider lanes timing:
	./$@/run.sh verilator

spectral_avg:
	./spectral_avg/run.sh verilator
	python3 spectral_avg/restart_cases.py

streams:
	../integration/run.sh tests/cases/workload 6000

chip:
	OUT_ROOT=$(BUILD) ./chip/run.sh

# ===========================================================================
# Single-module benches
# ===========================================================================

# top, then sources; a run passes only with its pass line and no fail line
define single_bench
	mkdir -p $(BUILD)/$(1)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module $(1) \
	  -Mdir $(BUILD)/$(1) $(2) > $(BUILD)/$(1)/build.log 2>&1 || { tail -20 $(BUILD)/$(1)/build.log; exit 1; }
	$(BUILD)/$(1)/V$(1) > $(BUILD)/$(1)/run.log 2>&1 || true
	grep -E '^(symbols|[0-9]+ rounds)|ERROR' $(BUILD)/$(1)/run.log | head -5
	[ "$$(grep -E '^BENCH (PASS|FAIL)' $(BUILD)/$(1)/run.log | tail -n 1)" = "BENCH PASS" ] && \
	  ! grep -q 'BENCH FAIL' $(BUILD)/$(1)/run.log
endef

farrow_burst:
	$(call single_bench,farrow_burst_tb,$(RTL)/farrow_path.sv $(RTL)/farrow_queue.sv $(RTL)/farrow.sv timing/farrow_burst_tb.sv)

request_overlap:
	$(call single_bench,request_overlap_tb,$(RTL)/pna_pkg.sv $(RTL)/pna_sync.sv $(RTL)/reg_soft_reset.sv \
	  $(RTL)/reg_event_counter.sv $(RTL)/reg_bank.sv control/request_overlap_tb.sv)
