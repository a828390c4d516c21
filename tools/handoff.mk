# ----------------------------------------------------------------------------
# handoff.mk    Hand-off views of the routed block
# ----------------------------------------------------------------------------

HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_LOGS    := $(BUILD)/handoff_logs
HANDOFF_BAD     := $(BUILD)/handoff_bad
HANDOFF_CORNERS := ss tt ff
HANDOFF_FILES   := bta.gds bta.lef $(foreach corner,$(HANDOFF_CORNERS),bta_$(corner).lib) bta.v \
                   bta.spef bta_func.sdc bta_shift.sdc bta.chains bta.pins
HANDOFF_SCRIPTS := flow/handoff.tcl flow/common.tcl

.PHONY: handoff check-handoff check-bad-handoff

# Every view of build/handoff, each remade only when its own inputs change.
handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))

# The route stage writes these beside its database.
$(PNR_DIR)/final.def $(PNR_DIR)/final.spef: $(PNR_DIR)/final.odb ;

# ============================================================================
# Copies
# ============================================================================

# hand-off file, source, further inputs
define handoff_copy
$(HANDOFF_DIR)/$(1): $(2) $(3)
	@mkdir -p $$(@D)
	cp $(2) $$@
endef

$(eval $(call handoff_copy,bta.gds,$(PNR_DIR)/final.gds,))
$(eval $(call handoff_copy,bta.spef,$(PNR_DIR)/final.spef,))
$(eval $(call handoff_copy,bta_func.sdc,constraints/bta_func.sdc,))
$(eval $(call handoff_copy,bta_shift.sdc,constraints/bta_shift.sdc,))
$(eval $(call handoff_copy,bta.pins,$(PNR_PINS),))

# The clock tree stage writes the chain order, and the route keeps it. The
# copy waits for the route so that it matches the routed netlist.
$(eval $(call handoff_copy,bta.chains,$(PNR_DIR)/bta.cts.chains,$(PNR_DIR)/final.odb))

# ============================================================================
# Views written from the routed database
# ============================================================================

# view, corner. The view is written beside its target and moved in place
# once the session ends cleanly, so that a failed run leaves no file behind.
define handoff_view
@mkdir -p $(@D) $(HANDOFF_LOGS)
@rm -f $@.part
@start=$$(date +%s); set -o pipefail; \
HANDOFF_VIEW=$(1) HANDOFF_CORNER=$(2) HANDOFF_OUT=$@.part $(LAYPNR) -exit flow/handoff.tcl 2>&1 \
    | tee $(HANDOFF_LOGS)/$(notdir $@).log; result=$$?; \
echo "handoff $(notdir $@): $$(( $$(date +%s) - start )) s"; \
test $$result -eq 0 && test -s $@.part && mv $@.part $@
endef

$(HANDOFF_DIR)/bta.lef: $(PNR_DIR)/final.odb $(HANDOFF_SCRIPTS)
	$(call handoff_view,lef,)

$(HANDOFF_DIR)/bta.v: $(PNR_DIR)/final.odb $(HANDOFF_SCRIPTS)
	$(call handoff_view,netlist,)

# One session a corner, on the functional-mode constraints.
$(HANDOFF_DIR)/bta_%.lib: $(PNR_DIR)/final.odb $(HANDOFF_SCRIPTS) flow/corners.tcl $(PNR_SDC)
	$(call handoff_view,lib,$*)

# ============================================================================
# Checks
# ============================================================================

check-handoff: handoff $(PNR_DIR)/final.def
	$(PYTHON) scripts/check_handoff.py $(HANDOFF_DIR) $(PNR_DIR)/final.def

# The check must fail on a hand-off whose abstract has lost its first pin
# (clk), and on nothing else. The other files are links to the real ones.
check-bad-handoff: handoff $(PNR_DIR)/final.def
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@for file in $(HANDOFF_FILES); do ln -s $(abspath $(HANDOFF_DIR))/$$file $(HANDOFF_BAD)/$$file; done
	@rm $(HANDOFF_BAD)/bta.lef
	@awk '/^  PIN / && !done { skip = 1; name = $$2 } !skip { print } \
	    skip && $$1 == "END" && $$2 == name { skip = 0; done = 1 }' \
	    $(HANDOFF_DIR)/bta.lef > $(HANDOFF_BAD)/bta.lef
	@if $(PYTHON) scripts/check_handoff.py $(HANDOFF_BAD) $(PNR_DIR)/final.def \
	    > $(HANDOFF_BAD)/check.log 2>&1; then \
	    cat $(HANDOFF_BAD)/check.log; echo "check_handoff passed an abstract without clk" >&2; exit 1; fi
	@grep -E '^MISS|FAILED' $(HANDOFF_BAD)/check.log
	@test "$$(grep -c '^MISS' $(HANDOFF_BAD)/check.log)" -eq 1
	@grep -qF 'MISS  bta.lef: no PIN for 1 port(s): clk' $(HANDOFF_BAD)/check.log
