SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/trf.toml

.PHONY: all check-model cases bench mutants coverage early check-floorplan ci signoff clean

all: place

check-model:
	cd model && $(PYTHON) check_model.py

include tb/bench.mk
include tb/gatesim.mk
include flow/flow.mk
include flow/report.mk
include eco/eco.mk

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out build/signoff/coverage

early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early

ci: check-model bench mutants coverage place check-floorplan check-floorplan-bad early

# Full sign-off: the flow to GDS, every check of the sign-off command in both
# modes at every corner, and the project's own checks on the final layout.
# Every step runs even when an earlier one fails, and any failure fails the
# target. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=
OWN_CHECKS = check-floorplan-final scan-shift scan-shift-bad reset-x clock-report pictures

signoff: final
	status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf build/*
