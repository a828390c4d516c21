# ----------------------------------------------------------------------------
# Makefile    Build, test and sign-off targets of bta
# ----------------------------------------------------------------------------

SHELL   := /bin/bash
BUILD   := build
THREADS ?= 4
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/bta.toml

.PHONY: all test picture vt-share model vectors bench-signoff early-signoff signoff-quick signoff clean

all: place

# ============================================================================
# Tool rules (synthesis, equivalence, place and route)
# ============================================================================

include tools/flow.mk

# ============================================================================
# Reference model
# ============================================================================

model:
	$(PYTHON) -m unittest model.test_model
	$(PYTHON) model/exact_check.py

vectors:
	$(PYTHON) model/gen_vectors.py
	git diff --exit-code -- tests/cases/box_vectors.hex

# ============================================================================
# Sign-off
# ============================================================================

bench-signoff:
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --only lock,design,bench,mutants --out $(BUILD)/signoff/bench

early-signoff: place
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --early $(BUILD)/pnr/place.def --out $(BUILD)/signoff/early

signoff-quick:
	$(SIGNOFF) run $(CONFIG) --only slack,electrical --out $(BUILD)/signoff/quick

signoff:
	$(SIGNOFF) run $(CONFIG)

# ============================================================================
# Threshold-voltage share
# ============================================================================

# The SLVT share of the placed netlist, and the same check seen to fail on a
# limit that the netlist cannot meet.
vt-share: place
	$(PYTHON) scripts/vt_share.py $(BUILD)/pnr/place.v 35
	@if $(PYTHON) scripts/vt_share.py $(BUILD)/pnr/place.v 1 > /dev/null; then \
	    echo "vt_share passed a limit of 1%" >&2; exit 1; fi

# ============================================================================
# Continuous integration
# ============================================================================

TEST_STEPS := model vectors bench-signoff bench-rows place check-floorplan check-bad dfm vt-share scan-shift scan-shift-bad xcheck xcheck-bad early-signoff equivalence-place

test:
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	    echo "=== make $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "=== $$step passed in $$(( $$(date +%s) - start )) s"; \
	    else \
	        failed=$$((failed + 1)); echo "=== $$step FAILED in $$(( $$(date +%s) - start )) s"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/signoff

# ============================================================================
# Record picture
# ============================================================================

$(BUILD)/pnr/bta_place_small.png: $(BUILD)/pnr/bta_place.png scripts/shrink_png.py
	$(PYTHON) scripts/shrink_png.py $< $@ 3

picture: $(BUILD)/pnr/bta_place_small.png
