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

# Full sign-off: the flow to GDS for the base and both later revisions,
# every check of the sign-off command in both modes at every corner for each
# configuration, and the project's own checks on each final layout. Every
# step runs even when an earlier one fails, and any failure fails the
# target. SIGNOFF_ARGS=--record renews runs/signoff.csv; SIGNOFF_ARGS=--release
# applies the release bars.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= -j 8
SIGNOFF_VARIANTS ?= base eco1 eco2
SIGNOFF_CONFIG_base = signoff/trf.toml
SIGNOFF_CONFIG_eco1 = signoff/trf_eco1.toml
SIGNOFF_CONFIG_eco2 = signoff/trf_eco2.toml
OWN_CHECKS = check-floorplan-final scan-shift scan-shift-bad reset-x clock-report pictures

signoff:
	status=0; \
	$(MAKE) --no-print-directory final || { echo "signoff: the base's flow failed"; status=1; }; \
	for variant in $(filter-out base,$(SIGNOFF_VARIANTS)); do \
	  $(MAKE) --no-print-directory $$variant || { echo "signoff: $$variant's ECO stage failed"; status=1; }; \
	done; \
	$(foreach variant,$(SIGNOFF_VARIANTS), \
	  $(SIGNOFF) run $(SIGNOFF_CONFIG_$(variant)) $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/$(variant) \
	    || { echo "signoff: $(variant): the sign-off command did not pass"; status=1; }; \
	  for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check CHECK_VARIANT=$(variant) \
	      || { echo "signoff: $(variant): $$check failed"; status=1; }; \
	  done;) \
	exit $$status

clean:
	rm -rf build/*
