# ----------------------------------------------------------------------------
# synth.mk    Synthesis rule: RTL to gate netlist with gatesyn
# ----------------------------------------------------------------------------

GATESYN      ?= gatesyn
SYNTH_DIR    := $(BUILD)/synth
SYNTH_LIST   ?= rtl/bta.f
SYNTH_SDC    := constraints/bta_func.sdc
SYNTH_SCRIPT := tools/synth.tcl

# Sources of the file list, without its comments.
SYNTH_RTL = $(shell sed -e 's@//.*@@' -e 's/\#.*//' $(SYNTH_LIST) 2>/dev/null)

.PHONY: synth synth-inputs

synth: $(SYNTH_DIR)/bta.v

# The stamp changes only with the content of the inputs, so the netlist is
# not rebuilt when a checkout or an edit leaves them as they were.
$(SYNTH_DIR)/inputs.stamp: synth-inputs
	@test -f $(SYNTH_LIST) || { echo "synth: missing file list $(SYNTH_LIST)" >&2; exit 1; }
	@scripts/stamp.sh $@ $(SYNTH_LIST) $(SYNTH_RTL) $(SYNTH_SDC) $(SYNTH_SCRIPT)

$(SYNTH_DIR)/bta.v $(SYNTH_DIR)/bta_cells.rpt &: $(SYNTH_DIR)/inputs.stamp
	rm -rf $(SYNTH_DIR)/bta.v $(SYNTH_DIR)/bta_cells.rpt $(SYNTH_DIR)/stages
	set -o pipefail; $(GATESYN) $(SYNTH_SCRIPT) $(SYNTH_LIST) $(SYNTH_SDC) $(SYNTH_DIR) 2>&1 \
	    | tee $(SYNTH_DIR)/synth.log
	@awk '/^Cell /{exit} {print}' $(SYNTH_DIR)/bta_cells.rpt
	@grep -F '[FLOW-040]' $(SYNTH_DIR)/synth.log || true
