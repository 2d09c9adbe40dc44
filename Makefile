# ---------------------------------------------------------------------------
# Makefile   Build, test and sign-off entry points
# ---------------------------------------------------------------------------

SHELL   := /bin/bash
CONFIG  := signoff/marchena_pna.toml
THREADS ?= 8

export TMPDIR := /tmp

.PHONY: all ci bench unit xcheck reacquire false-lock lock cases early check-floorplan scan signoff own-checks views picture detector-path bound-trial clean

all: bench unit place

# ---------------------------------------------------------------------------
# Function
# ---------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_bench

unit:
	$(MAKE) -C tests/unit all

xcheck:
	tests/xcheck/run.sh

reacquire:
	tests/reacquire/run.sh

false-lock:
	tests/false_lock/run.sh

# Model runs of the lock detector, about 5 minutes on 3 processes
lock:
	tests/lock/lock_cases.py --jobs 3
	tests/lock/lock_sets.py design --jobs 3
	tests/lock/lock_sets.py check --jobs 3
	tests/lock/lock_soak.py --jobs 3

cases:
	cd model && python3 make_cases.py && python3 make_loop_cases.py

# ---------------------------------------------------------------------------
# Flow
# ---------------------------------------------------------------------------

include flow/Makefile.flow

early:
	signoff run $(CONFIG) --early $(PLACED_ODB) --out build/signoff_early

check-floorplan:
	scripts/check_floorplan.sh $(PLACED_ODB)

scan:
	tests/scan/run.sh $(PLACED_ODB)

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

SIGNOFF_OUT := build/signoff

# The command runs in full on the chip GDS, with the thread count pinned by
# THREADS (FLOW_THREADS for the flow) and its figures written to
# runs/signoff.csv, then the project's own checks on its parasitics and
# current files. Every part runs, even after a density
# miss in the GDS step, and the target fails if any part failed.
signoff:
	status=0; \
	$(MAKE) gds || status=1; \
	signoff run $(CONFIG) -j $(THREADS) --record --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

own-checks:
	status=0; \
	scripts/own_checks.sh $(FINAL_ODB) $(SIGNOFF_OUT) || status=1; \
	tests/scan/run.sh $(FINAL_ODB) || status=1; \
	scripts/route_layers.py $(FLOW_RESULTS)/6_final.def || status=1; \
	tests/xcheck/run.sh || status=1; \
	tests/reacquire/run.sh || status=1; \
	tests/false_lock/run.sh || status=1; \
	exit $$status

# The crossing bound checks must fail on constraints that bound a Gray
# pointer or cs_n at two core periods
bound-trial:
	tests/bound_trial/run.sh $(FINAL_ODB) $(SIGNOFF_OUT)

# Worst path into and out of the lock detector on the final database, at the
# slow corner with the sign-off parasitics (a report; the slack check judges)
detector-path:
	DESIGN_DB=$(FINAL_ODB) CORNER=slow PARASITICS=$(SIGNOFF_OUT)/parasitics \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/detector_path.tcl 2>&1 \
	  | grep -v '^\[WARNING' | tee build/detector_path.log; exit $${PIPESTATUS[0]}

# Hand-off views from the routed database and the sign-off parasitics
VIEWS_DIR := build/views

# The routed picture of the README, from the flow's final report
picture:
	convert $(FLOW_REPORTS)/final_routing.webp.png -resize 800x -strip PNG8:doc/images/routed.png

# The folder is emptied first, so that a view left from an earlier build
# cannot stand in for one that this build failed to write.
views:
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	cp $(CHIP_GDS) $(VIEWS_DIR)/marchena_pna.gds
	cp constraints/func.sdc constraints/shift.sdc $(VIEWS_DIR)/
	for corner in slow fast; do \
	  cp $(SIGNOFF_OUT)/parasitics/$$corner*.spef $(VIEWS_DIR)/marchena_pna_$$corner.spef || exit 1; \
	  DESIGN_DB=$(FINAL_ODB) CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) PARASITICS=$(SIGNOFF_OUT)/parasitics \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/views.tcl || exit 1; \
	done
	scripts/check_views.sh $(VIEWS_DIR)

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

ci:
	.ci/run

clean:
	rm -rf build/*
