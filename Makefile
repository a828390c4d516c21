# ----------------------------------------------------------------------------
# Makefile    Build, test and sign-off targets of bta
# ----------------------------------------------------------------------------

SHELL   := /bin/bash
BUILD   := build
THREADS ?= 4
PYTHON  ?= python3
PYTHON_EXE ?= python3
SIGNOFF ?= signoff

# The release that this commit builds and signs off. Earlier releases are
# rebuilt from their own release commits.
RELEASE            := 2.0
CONFIG             := signoff/bta.toml
CONFIG_FAST        := signoff/bta_1600.toml
CONFIGS            := $(CONFIG) $(CONFIG_FAST)
LAYOUT_DIR         := $(BUILD)/pnr
LAYOUT_SYNTH       := $(BUILD)/synth/bta.v
LAYOUT_SYNTH_RULE  := $(BUILD)/synth/bta.v
LAYOUT_SPARES_USED :=
LAYOUT_SOURCES     :=
LAYOUT_NETLISTS    := $(LAYOUT_SYNTH) $(BUILD)/pnr/place.v $(LAYOUT_DIR)/final.v

# The whole sign-off run: cores, further flags (--release, --record) and the
# folder that the hand-off package copies its sign-off part from.
SIGNOFF_JOBS  ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_OUT   := $(BUILD)/signoff/$(basename $(notdir $(CONFIG)))
SIGNOFF_OUTS  := $(foreach config,$(CONFIGS),$(BUILD)/signoff/$(basename $(notdir $(config))))

.PHONY: all test design-variant proofs equivalence-every-cycle equivalence-control check-spef check-bad-spef drc-samples drc-windows power-report check-bad-power picture vt-share vt-share-final route-slack scan-shift-final xcheck-all model vectors bench-signoff early-signoff signoff-quick signoff clean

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

# The 1.6 GHz grade's design description must be design.json with the core
# clock at 625 ps.
design-variant:
	$(PYTHON) scripts/design_variant.py design.json 0.625 design_1600.json
	git diff --exit-code -- design_1600.json

# ============================================================================
# Proofs
# ============================================================================

# Two-cycle stages of the ray row, and the ray spacing and node buffer reuse
# that they assume. Every proof and cover task must end in PASS, and every bad
# task in the failure that it expects.
PROOFS := row_merge_A row_merge_B row_merge_C row_merge_D row_merge_E row_merge_F \
          read_seq_spacing node_buffer_reuse

proofs:
	@mkdir -p $(BUILD)/formal
	@set -e; for proof in $(PROOFS); do \
	    out=$(CURDIR)/$(BUILD)/formal/$$proof; \
	    (cd formal && sby -f -j $(THREADS) --prefix $$out $$proof.sby) > $$out.log 2>&1 \
	        || { tail -20 $$out.log; echo "proofs: $$proof did not end as expected" >&2; exit 1; }; \
	    tasks=$$(sed -n '/^\[tasks\]/,/^\[/{/^[a-z]/{s/ .*//;p}}' formal/$$proof.sby); \
	    test -n "$$tasks" || { echo "proofs: $$proof.sby lists no task" >&2; exit 1; }; \
	    for task in $$tasks; do \
	        case $$task in bad) want=FAIL ;; *) want=PASS ;; esac; \
	        status=$$(cut -d ' ' -f 1 $${out}_$$task/status 2>/dev/null || true); \
	        [ "$$status" = "$$want" ] \
	            || { echo "proofs: $$proof $$task ended '$$status', not $$want" >&2; exit 1; }; \
	        echo "$$proof $$task: $$status in $$(cut -d ' ' -f 3 $${out}_$$task/status) s"; \
	    done; \
	done

# The slab, interval and sort stages, restructured for 625 ps, against
# their earlier RTL, register by register; a broken copy of each must fail.
equivalence-every-cycle:
	sh formal/every_cycle_equiv.sh

# The retimed ray store and node queue against release 2.0's, at every
# output and macro pin; a broken copy of each must fail. It takes about 23
# minutes, so the test steps leave it out.
equivalence-control:
	sh formal/control_retime.sh

# ============================================================================
# Sign-off
# ============================================================================

# The 1.6 GHz grade's bench runs at its own period.
bench-signoff: $(LAYOUT_SOURCES)
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/bench
	$(SIGNOFF) run $(CONFIG_FAST) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/bench_1600

# Constraints and taps of the flow's placed layout, at both clocks.
early-signoff: place
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --early $(BUILD)/pnr/place.def --out $(BUILD)/signoff/early
	$(SIGNOFF) run $(CONFIG_FAST) -j $(THREADS) --early $(BUILD)/pnr/place.def --out $(BUILD)/signoff/early_1600

signoff-quick: $(LAYOUT_SOURCES)
	$(SIGNOFF) run $(CONFIG) --only slack,electrical --out $(BUILD)/signoff/quick

# The whole sign-off run of each configuration on the one routed layout,
# then the project's own checks of the targets that the command does not
# measure. The two runs go one after the other, since each takes about
# 36 GB. Every part runs, and the target fails unless both runs say
# SIGNOFF PASS and every check passes.
SIGNOFF_CHECKS := check-final dfm-final vt-share-final clock-report clock-report-signoff spare-report reset-timing scan-shift-final xcheck-all check-handoff check-spef equivalence-final power-report

signoff: final $(LAYOUT_DIR)/final.gds $(LAYOUT_SYNTH_RULE)
	@failed=""; \
	set -o pipefail; \
	for config in $(CONFIGS); do \
	    name=$$(basename $$config .toml); \
	    $(SIGNOFF) run $$config -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$name 2>&1 \
	        | tee $(BUILD)/signoff_$$name.log || failed="$$failed $$name"; \
	    tail -n 1 $(BUILD)/signoff_$$name.log | grep -q '^SIGNOFF PASS' || failed="$$failed $$name-verdict"; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	    echo "=== make $$check"; \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "SIGN-OFF NOT PASSED:$$failed"; exit 1; fi; \
	echo "SIGN-OFF PASSED: $(words $(CONFIGS)) configurations and $(words $(SIGNOFF_CHECKS)) own checks"

# ============================================================================
# Threshold-voltage share
# ============================================================================

# The SLVT share of the placed netlist, and the same check seen to fail on a
# limit that the netlist cannot meet.
vt-share: place
	$(PYTHON) scripts/vt_share.py $(BUILD)/pnr/place.v 35
	@if $(PYTHON) scripts/vt_share.py $(BUILD)/pnr/place.v 1 > /dev/null; then \
	    echo "vt_share passed a limit of 1%" >&2; exit 1; fi

# The same share on the routed netlist.
vt-share-final: $(LAYOUT_DIR)/final.odb
	$(PYTHON) scripts/vt_share.py $(LAYOUT_DIR)/final.v 35

# ============================================================================
# Routed design
# ============================================================================

# Setup and hold of the routed stage's report over its corners, against zero
# and the open items, and the same check seen to fail on a negative slack.
route-slack: route
	$(PYTHON) scripts/check_slack.py $(BUILD)/pnr/bta.final_timing.rpt signoff/pending
	@if $(PYTHON) scripts/check_slack.py tests/cases/slack_negative.rpt signoff/pending > /dev/null; then \
	    echo "check_slack passed a negative setup slack" >&2; exit 1; fi

scan-shift-final: $(LAYOUT_DIR)/final.odb
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(LAYOUT_DIR)/final.v SCAN_CHAINS=$(LAYOUT_CHAINS)

xcheck-all: $(LAYOUT_DIR)/final.odb $(LAYOUT_SYNTH_RULE)
	$(MAKE) --no-print-directory xcheck XCHECK_NETLISTS="$(LAYOUT_NETLISTS)"

# ============================================================================
# DRC samples
# ============================================================================

# The sign-off command checks DRC on 87 of the die's 432 windows of 10 um,
# drawn anew with each seed. A draw depends on its seed and the layout, so
# the seeds below were chosen by the windows that they cut on the release
# 2.0 layout (run r21): with the whole run's draw they check 384 windows.
# Each draw runs the command's DRC group in a folder of its own, three side
# by side, and must pass. The window list gives the coverage, and every
# window left must be named in DRC_WINDOWS_LEFT. Of those 48, 41 were cut
# by none of 107 probed draws and lie over the SRAM macros but for one at
# the east edge; the other 7 are cut only by seeds whose draws were not run
# (run r21).
DRC_SEEDS        ?= 4 5 8 9 11 17 18 19 22 26 29 31 32 33 36 38 39 40 42 47 49 56 58 59 61 62 67 68 \
                    71 75 78 79 86 92 96 97 102 106 112 117 121
DRC_WINDOWS_LEFT ?= 0,7 0,8 0,9 0,10 0,13 0,15 0,16 1,6 1,7 1,9 1,10 1,11 1,15 4,5 4,6 4,7 4,9 4,17 \
                    5,8 11,4 15,2 15,3 15,4 15,7 19,7 19,8 19,9 19,13 19,14 19,16 19,17 22,5 22,13 \
                    22,14 23,2 23,5 23,6 23,7 23,8 23,9 23,10 23,11 23,12 23,13 23,14 23,15 23,16 \
                    23,17
DRC_BATCH        ?= 3
DIE_SIZE         := 231.66 178.2

DRC_FOLDERS = $(SIGNOFF_OUT) $(foreach seed,$(DRC_SEEDS),$(SIGNOFF_OUT)_drc_seed$(seed))

drc-samples: $(LAYOUT_DIR)/final.gds
	@test -f $(SIGNOFF_OUT)/report.json || { echo "no whole sign-off run in $(SIGNOFF_OUT)" >&2; exit 1; }
	@set -- $(DRC_SEEDS); \
	while [ $$# -gt 0 ]; do \
	    batch=""; for count in $$(seq 1 $(DRC_BATCH)); do [ $$# -gt 0 ] && { batch="$$batch $$1"; shift; }; done; \
	    for draw in $$batch; do \
	        $(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only drc --seed $$draw --out $(SIGNOFF_OUT)_drc_seed$$draw \
	            > $(SIGNOFF_OUT)_drc_seed$$draw.log 2>&1 & done; wait; \
	    for draw in $$batch; do tail -n 1 $(SIGNOFF_OUT)_drc_seed$$draw.log; done; \
	done
	@$(MAKE) --no-print-directory drc-windows

# The windows that the whole run and the draws of DRC_SEEDS checked, from
# their folders. Each draw must have passed, and every window left must be
# named in DRC_WINDOWS_LEFT.
drc-windows:
	@for folder in $(DRC_FOLDERS); do \
	    test -f $$folder/drc/violations.txt || { echo "drc-windows: no DRC run in $$folder" >&2; exit 1; }; done
	@for draw in $(DRC_SEEDS); do \
	    grep -q '^PASS  drc' $(SIGNOFF_OUT)_drc_seed$$draw.log || { echo "drc-windows: DRC of seed $$draw did not pass" >&2; exit 1; }; done
	@$(PYTHON_EXE) scripts/drc_windows.py $(DIE_SIZE) $(DRC_FOLDERS) > $(BUILD)/drc_windows.log || \
	    { cat $(BUILD)/drc_windows.log; exit 1; }
	@cat $(BUILD)/drc_windows.log
	@left=$$(sed -n '/^windows never checked/,$$p' $(BUILD)/drc_windows.log | tail -n +2); \
	test -n "$$(grep '^windows never checked' $(BUILD)/drc_windows.log)" || { echo "drc-windows: no list of windows left" >&2; exit 1; }; \
	for window in $$left; do \
	    case " $(DRC_WINDOWS_LEFT) " in *" $$window "*) ;; \
	    *) echo "drc-windows: window $$window is not checked and not listed" >&2; exit 1 ;; esac; done; \
	echo "drc-windows: $$(echo $$left | wc -w) windows left, each listed"

# ============================================================================
# Power
# ============================================================================

# Power of each whole sign-off run by kind and by unit, with each macro's
# enable duty. The kinds must add up to the run's figures.
power-report:
	@set -o pipefail; for folder in $(SIGNOFF_OUTS); do \
	    $(PYTHON) scripts/power_report.py $$folder $(LAYOUT_DIR)/final.v \
	        | tee $(BUILD)/power_report_$$(basename $$folder).log || exit 1; done

# The same on a run folder whose instance table ends in a cut line: it must
# fail on that line.
POWER_BAD := $(BUILD)/power_bad
check-bad-power:
	@rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)/power
	@cp tests/cases/power_bad_report.json $(POWER_BAD)/report.json
	@cp tests/cases/power_bad_truncated.tsv $(POWER_BAD)/power/instances.tsv
	@if $(PYTHON) scripts/power_report.py $(POWER_BAD) > $(POWER_BAD)/check.log 2>&1; then \
	    cat $(POWER_BAD)/check.log; echo "power_report passed a cut instance table" >&2; exit 1; fi
	@cat $(POWER_BAD)/check.log
	@grep -q 'instances.tsv:4: unparsed line' $(POWER_BAD)/check.log

# ============================================================================
# Hand-off netlist and parasitics
# ============================================================================

STA ?= sta

# OpenSTA reads the hand-off netlist with each corner's SPEF of the package,
# as the top will. Every driver without parasitics must drive no load.
check-spef: handoff
	@set -o pipefail; for corner in ss tt ff; do \
	    SPEF_NETLIST=$(HANDOFF_DIR)/bta.v SPEF_FILE=$(HANDOFF_DIR)/bta_$$corner.spef \
	    SPEF_CORNER=$$(echo $$corner | tr a-z A-Z) $(STA) -no_splash -exit scripts/spef_annotation.tcl 2>&1 \
	    | grep '^spef_annotation' | tee $(BUILD)/spef_annotation_$$corner.log || exit 1; done

# The same on the case's SPEF, which annotates one net: it must fail.
check-bad-spef: handoff-views
	@SPEF_NETLIST=$(HANDOFF_DIR)/bta.v SPEF_FILE=tests/cases/handoff_signoff/bta.spef SPEF_CORNER=SS \
	    $(STA) -no_splash -exit scripts/spef_annotation.tcl > $(BUILD)/spef_annotation_bad.log 2>&1; \
	    result=$$?; grep '^spef_annotation' $(BUILD)/spef_annotation_bad.log; \
	    if [ $$result -ne 1 ]; then echo "spef_annotation gave $$result on a SPEF of one net, not 1" >&2; exit 1; fi; \
	    grep -q '^spef_annotation: FAILED' $(BUILD)/spef_annotation_bad.log

# ============================================================================
# Continuous integration
# ============================================================================

TEST_STEPS := model vectors design-variant bench-signoff bench-rows bench-queues bench-queues-bad bench-gating bench-gating-bad bench-two-cycle bench-two-cycle-bad bench-faults bench-faults-before bench-node-queue bench-node-queue-bad bench-xbar-bad bench-queue-proof bench-queue-proof-bad proofs equivalence-every-cycle place check-floorplan check-bad dfm vt-share early-signoff equivalence-place final route-slack spare-report check-bad-spares reset-timing check-bad-route check-bad-reset check-bad-clock scan-shift scan-shift-bad scan-shift-final xcheck-all xcheck-bad equivalence-final check-handoff-views check-bad-handoff check-bad-handoff-signoff check-bad-spef check-bad-power

test:
	@passed=0; failed=0; names=""; \
	for step in $(TEST_STEPS); do \
	    echo "=== make $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "=== $$step passed in $$(( $$(date +%s) - start )) s"; \
	    else \
	        failed=$$((failed + 1)); names="$$names $$step"; \
	        echo "=== $$step FAILED in $$(( $$(date +%s) - start )) s"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed$${names:+ ($${names# })}"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/signoff

# ============================================================================
# Record picture
# ============================================================================

# The placed layout with each spare cell marked and a ring of the 15 um
# reach around each cluster's centre, at half size.
$(BUILD)/pnr/bta_place_spares.png: $(BUILD)/pnr/bta_place.png $(BUILD)/pnr/place.odb scripts/mark_spares.py
	$(PYTHON) scripts/mark_spares.py $< $(BUILD)/pnr/place.def $@

$(BUILD)/pnr/bta_place_small.png: $(BUILD)/pnr/bta_place_spares.png scripts/shrink_png.py
	$(PYTHON) scripts/shrink_png.py $< $@ 2

picture: $(BUILD)/pnr/bta_place_small.png
