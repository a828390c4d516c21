# ----------------------------------------------------------------------------
# Makefile    Build, test and sign-off targets of bta
# ----------------------------------------------------------------------------

SHELL   := /bin/bash
BUILD   := build
THREADS ?= 4
PYTHON  ?= python3
PYTHON_EXE ?= python3
SIGNOFF ?= signoff

# Release 1.2 is the metal-only change on the release 1.1 layout. The sign-off
# run, its own checks and the hand-off read the layout of RELEASE: 1.2 reads
# the change, 1.1 the flow's own layout.
RELEASE ?= 1.2
ifeq ($(RELEASE),1.2)
CONFIG             := signoff/bta_eco.toml
LAYOUT_DIR         := $(BUILD)/eco_pnr
LAYOUT_SYNTH       := $(BUILD)/eco/synth/bta.v
LAYOUT_SYNTH_RULE  := eco-synth
LAYOUT_SPARES_USED := $(BUILD)/eco_budget/eco_plan.txt
LAYOUT_SOURCES     := eco-src
LAYOUT_NETLISTS    := $(LAYOUT_SYNTH) $(LAYOUT_DIR)/final.v
else ifeq ($(RELEASE),1.1)
CONFIG             := signoff/bta.toml
LAYOUT_DIR         := $(BUILD)/pnr
LAYOUT_SYNTH       := $(BUILD)/synth/bta.v
LAYOUT_SYNTH_RULE  := $(BUILD)/synth/bta.v
LAYOUT_SPARES_USED :=
LAYOUT_SOURCES     :=
LAYOUT_NETLISTS    := $(LAYOUT_SYNTH) $(BUILD)/pnr/place.v $(LAYOUT_DIR)/final.v
else
$(error RELEASE is '$(RELEASE)', not 1.2 or 1.1)
endif

# The whole sign-off run: cores, further flags (--release, --record) and the
# folder that the hand-off package copies its sign-off part from.
SIGNOFF_JOBS  ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_OUT   := $(BUILD)/signoff/$(basename $(notdir $(CONFIG)))

.PHONY: all test check-spef check-bad-spef drc-samples drc-eco drc-eco-window check-bad-drc-window picture vt-share vt-share-final route-slack scan-shift-final xcheck-all model vectors bench-signoff early-signoff signoff-quick signoff clean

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

bench-signoff: $(LAYOUT_SOURCES)
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/bench

# The early run judges the flow's placed layout, so it takes the base
# configuration.
early-signoff: place
	$(SIGNOFF) run signoff/bta.toml -j $(THREADS) --early $(BUILD)/pnr/place.def --out $(BUILD)/signoff/early

signoff-quick: $(LAYOUT_SOURCES)
	$(SIGNOFF) run $(CONFIG) --only slack,electrical --out $(BUILD)/signoff/quick

# The whole sign-off run on the routed layout, then the project's own checks
# of the targets that the command does not measure. Every part runs, and the
# target fails unless the command says SIGNOFF PASS and every check passes.
SIGNOFF_CHECKS_1.1 := check-final dfm-final vt-share-final clock-report clock-report-signoff spare-report reset-timing scan-shift-final xcheck-all check-handoff check-spef equivalence-release-1.0
SIGNOFF_CHECKS_1.2 := $(SIGNOFF_CHECKS_1.1) eco-bench eco-bench-base eco-layout-equivalence
SIGNOFF_CHECKS     := $(SIGNOFF_CHECKS_$(RELEASE))

signoff: final $(LAYOUT_DIR)/final.gds $(LAYOUT_SYNTH_RULE)
	@failed=""; \
	set -o pipefail; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) 2>&1 | tee $(BUILD)/signoff.log || failed="$$failed command"; \
	tail -n 1 $(BUILD)/signoff.log | grep -q '^SIGNOFF PASS' || failed="$$failed verdict"; \
	for check in $(SIGNOFF_CHECKS); do \
	    echo "=== make $$check"; \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "SIGN-OFF NOT PASSED:$$failed"; exit 1; fi; \
	echo "SIGN-OFF PASSED: the command and $(words $(SIGNOFF_CHECKS)) own checks"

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

# The sign-off command checks DRC on a sample of the die's windows of 10 um,
# drawn anew with each seed. Further draws of its DRC group, each in a
# folder of its own, three side by side, up to twelve, stopping once three
# draws in a row add no window to those already checked (the whole run's
# included). The die size is the frozen outline's.
DRC_SEED_LAST ?= 12
DRC_BATCH     ?= 3
DIE_SIZE      := 231.66 178.2

drc-samples: $(LAYOUT_DIR)/final.gds
	@folders="$(SIGNOFF_OUT)"; seed=1; \
	test -f $(SIGNOFF_OUT)/report.json || { echo "no whole sign-off run in $(SIGNOFF_OUT)" >&2; exit 1; }; \
	while [ $$seed -le $(DRC_SEED_LAST) ]; do \
	    batch=""; \
	    for offset in $$(seq 0 $$(( $(DRC_BATCH) - 1 ))); do \
	        [ $$(( seed + offset )) -le $(DRC_SEED_LAST) ] && batch="$$batch $$(( seed + offset ))"; done; \
	    for draw in $$batch; do \
	        $(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only drc --seed $$draw --out $(SIGNOFF_OUT)_drc_seed$$draw \
	            > $(SIGNOFF_OUT)_drc_seed$$draw.log 2>&1 & done; wait; \
	    for draw in $$batch; do \
	        tail -n 1 $(SIGNOFF_OUT)_drc_seed$$draw.log; \
	        grep -q '^PASS  drc' $(SIGNOFF_OUT)_drc_seed$$draw.log || { echo "DRC of seed $$draw did not pass" >&2; exit 1; }; \
	        folders="$$folders $(SIGNOFF_OUT)_drc_seed$$draw"; done; \
	    $(PYTHON_EXE) scripts/drc_windows.py $(DIE_SIZE) $$folders > $(BUILD)/drc_windows.log || \
	        { cat $(BUILD)/drc_windows.log; exit 1; }; \
	    idle=$$(sed -n 's/^draws in a row at the end that added no window: //p' $(BUILD)/drc_windows.log); \
	    test -n "$$idle" || { echo "drc_windows.py gave no count of idle draws" >&2; exit 1; }; \
	    seed=$$(( seed + $(DRC_BATCH) )); \
	    if [ $$idle -ge 3 ]; then echo "three draws in a row added no window"; break; fi; \
	done; cat $(BUILD)/drc_windows.log

# Release 1.2: every window of 10 um that a net of the change crosses, with
# its old or its new wiring, must be checked on the changed layout. A draw
# depends on its seed and the die alone, so the seeds are fixed: with the
# whole run's draw they cover those windows (run r17). Each draw must pass,
# and the window list names the draw that checked each window.
DRC_ECO_SEEDS    ?= 4 5 28 41 79 102 160

# Window 17,16 holds fill and five cells, and only seed 160 of the first 160
# draws it. A window that the seeds leave unchecked may be named here: the
# kit's deck on a clip of it, from the base and from the change, then stands
# in, and the change may add no marker there.
DRC_ECO_STAND_IN ?= 17,16
DRC_WINDOW_DIR   := $(BUILD)/drc_window
DRC_DECK         := $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc

drc-eco: $(BUILD)/eco_pnr/final.gds
	@test "$(RELEASE)" = 1.2 || { echo "drc-eco: RELEASE is $(RELEASE), not 1.2" >&2; exit 1; }
	@test -f $(SIGNOFF_OUT)/report.json || { echo "no whole sign-off run in $(SIGNOFF_OUT)" >&2; exit 1; }
	@folders="$(SIGNOFF_OUT)"; set -- $(DRC_ECO_SEEDS); \
	while [ $$# -gt 0 ]; do \
	    batch=""; for count in $$(seq 1 $(DRC_BATCH)); do [ $$# -gt 0 ] && { batch="$$batch $$1"; shift; }; done; \
	    for draw in $$batch; do \
	        $(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only drc --seed $$draw --out $(SIGNOFF_OUT)_drc_seed$$draw \
	            > $(SIGNOFF_OUT)_drc_seed$$draw.log 2>&1 & done; wait; \
	    for draw in $$batch; do \
	        tail -n 1 $(SIGNOFF_OUT)_drc_seed$$draw.log; \
	        grep -q '^PASS  drc' $(SIGNOFF_OUT)_drc_seed$$draw.log || { echo "DRC of seed $$draw did not pass" >&2; exit 1; }; \
	        folders="$$folders $(SIGNOFF_OUT)_drc_seed$$draw"; done; \
	done; \
	$(PYTHON_EXE) scripts/drc_windows.py $(DIE_SIZE) $$folders > $(BUILD)/drc_windows_eco.log || \
	    { cat $(BUILD)/drc_windows_eco.log; exit 1; }; \
	status=0; $(PYTHON_EXE) scripts/eco_windows.py $(DIE_SIZE) $(BUILD)/eco_pnr/eco_idle.rpt \
	    $(BUILD)/eco_pnr/final.def $(BUILD)/pnr/final.def $$folders > $(BUILD)/eco_windows.log || status=$$?; \
	cat $(BUILD)/eco_windows.log; test $$status -le 1 || exit 1; \
	unchecked=$$(awk '$$1 ~ /^[0-9]+,[0-9]+$$/ && / not checked / {print $$1}' $(BUILD)/eco_windows.log); \
	for window in $$unchecked; do \
	    case " $(DRC_ECO_STAND_IN) " in *" $$window "*) ;; \
	    *) echo "drc-eco: window $$window is not checked and has no stand-in" >&2; exit 1 ;; esac; done; \
	if [ -n "$$unchecked" ]; then $(MAKE) --no-print-directory drc-eco-window DRC_ECO_STAND_IN="$$unchecked"; fi; \
	echo "drc-eco: every changed window checked, $$(echo $$unchecked | wc -w) by the stand-in"

# The stand-in for each window of DRC_ECO_STAND_IN.
define drc_window_deck
	$(KLAYOUT) -b -r $(DRC_DECK) -rd in_gds=$(abspath $(1))/base.gds -rd report_file=$(abspath $(1))/base.lyrdb \
	    > $(1)/base.log 2>&1 & \
	$(KLAYOUT) -b -r $(DRC_DECK) -rd in_gds=$(abspath $(1))/changed.gds -rd report_file=$(abspath $(1))/changed.lyrdb \
	    > $(1)/changed.log 2>&1 & wait
endef

drc-eco-window: $(BUILD)/eco_pnr/final.gds $(BUILD)/pnr/final.gds
	@failed=0; for window in $(DRC_ECO_STAND_IN); do \
	    folder=$(DRC_WINDOW_DIR)/$$(echo $$window | tr , _); rm -rf $$folder; \
	    $(PYTHON_EXE) scripts/drc_window_diff.py clip $(DIE_SIZE) $$window $(BUILD)/pnr/final.gds \
	        $(BUILD)/eco_pnr/final.gds $$folder || exit 1; \
	    $(call drc_window_deck,$$folder); \
	    $(PYTHON_EXE) scripts/drc_window_diff.py compare $(DIE_SIZE) $$window $$folder || failed=1; \
	done; test $$failed -eq 0

# The stand-in must fail on a changed clip with an M4 square under the
# layer's width, and name its rules.
check-bad-drc-window: $(BUILD)/eco_pnr/final.gds $(BUILD)/pnr/final.gds
	@folder=$(DRC_WINDOW_DIR)/bad_clip; bad=$(DRC_WINDOW_DIR)/bad; rm -rf $$folder $$bad; \
	$(PYTHON_EXE) scripts/drc_window_diff.py clip $(DIE_SIZE) 17,16 $(BUILD)/pnr/final.gds \
	    $(BUILD)/eco_pnr/final.gds $$folder || exit 1; \
	$(PYTHON_EXE) scripts/drc_window_diff.py plant $(DIE_SIZE) 17,16 $$folder $$bad || exit 1; \
	$(call drc_window_deck,$$bad); \
	status=0; $(PYTHON_EXE) scripts/drc_window_diff.py compare $(DIE_SIZE) 17,16 $$bad > $$bad/compare.log || status=$$?; \
	cat $$bad/compare.log; \
	test $$status -eq 1 || { echo "drc_window_diff gave $$status, not 1, on a planted M4 square" >&2; exit 1; }; \
	grep -qE '^  M4\.W\.1 +0 +1 +1$$' $$bad/compare.log || { echo "drc_window_diff did not name M4.W.1" >&2; exit 1; }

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

TEST_STEPS := model vectors bench-signoff bench-rows bench-queues bench-queues-bad place check-floorplan check-bad dfm vt-share early-signoff equivalence-place final route-slack spare-report check-bad-spares check-bad-spares-eco reset-timing check-bad-route check-bad-reset check-bad-clock scan-shift scan-shift-bad scan-shift-final xcheck-all xcheck-bad equivalence-final eco-bench eco-bench-base eco-equivalence check-handoff-views eco-layout-equivalence check-bad-drc-window check-bad-handoff check-bad-handoff-signoff check-bad-spef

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
