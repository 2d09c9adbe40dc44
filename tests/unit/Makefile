# ---------------------------------------------------------------------------
# Makefile   Unit testbenches and the core stream comparison
# ---------------------------------------------------------------------------

SHELL := /bin/bash

.PHONY: all control decider lanes reference spectral_avg timing streams

all: control decider lanes reference spectral_avg timing streams

control:
	$(MAKE) -C control

reference:
	$(MAKE) -C reference

decider lanes timing:
	./$@/run.sh verilator

spectral_avg:
	./spectral_avg/run.sh verilator
	python3 spectral_avg/restart_cases.py

streams:
	../integration/run.sh tests/cases/workload 6000
