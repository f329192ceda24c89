PYTHON ?= python3
SIGNOFF ?= signoff
ECO_BUILD ?= build/eco
ECO1_PATCHES ?= eco/eco1.patch
ECO2_PATCHES ?= eco/eco1.patch eco/eco2.patch
ECO_SOURCES := rtl model tb tests design.json
ECO_SIGNOFF_ARGS ?= -j 4

.PHONY: eco-src eco1-src eco2-src eco-bench eco1-bench eco2-bench eco-mutants eco1-mutants eco2-mutants

eco-src: eco1-src eco2-src

eco-bench: eco1-bench eco2-bench

eco-mutants: eco1-mutants eco2-mutants

# A revision is a copy of the committed sources with its patches applied in order. A hunk that
# does not apply exactly stops the copy. The cases are then generated from the copy's own model.
eco1-src eco2-src: eco%-src:
	rm -rf $(ECO_BUILD)/eco$*
	mkdir -p $(ECO_BUILD)/eco$*/src
	set -o pipefail; git archive HEAD $(ECO_SOURCES) | tar -x -C $(ECO_BUILD)/eco$*/src
	for patch in $(ECO$*_PATCHES); do \
	  echo "eco$*: $$patch"; \
	  patch -d $(ECO_BUILD)/eco$*/src -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    -i $(CURDIR)/$$patch < /dev/null || { echo "eco$*: $$patch does not apply"; exit 1; }; \
	done
	cd $(ECO_BUILD)/eco$* && $(PYTHON) src/tests/gen_cases.py
	$(PYTHON) eco/copy_design.py $(ECO_BUILD)/eco$*/src > $(ECO_BUILD)/eco$*/design.json

eco1-bench eco2-bench: eco%-bench: eco%-src
	$(SIGNOFF) run signoff/trf_eco$*.toml -D eco_build=$(ECO_BUILD) $(ECO_SIGNOFF_ARGS) \
	  --only lock,design,bench --out $(ECO_BUILD)/eco$*/bench

eco1-mutants eco2-mutants: eco%-mutants: eco%-src
	$(SIGNOFF) run signoff/trf_eco$*.toml -D eco_build=$(ECO_BUILD) $(ECO_SIGNOFF_ARGS) \
	  --only mutants --out $(ECO_BUILD)/eco$*/mutants
