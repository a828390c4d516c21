# ----------------------------------------------------------------------------
# eqcheck.mk    Equivalence rule: netlist against the RTL with eqcheck
# ----------------------------------------------------------------------------
# make eqcheck                      the synthesized netlist
# make eqcheck NETLIST=FILE.v       any later netlist of the same RTL

NETLIST      ?= $(SYNTH_DIR)/bta.v
EQCHECK_WALL ?= 1800
EQCHECK_DIR   = $(BUILD)/eqcheck/$(subst /,-,$(patsubst $(BUILD)/%,%,$(basename $(NETLIST))))

# Slow-corner views of every threshold voltage the flow may place, and the macros.
ASAP7_NLDM      := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_LIBERTY := $(foreach vt,LVT SLVT RVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
                       $(wildcard $(ASAP7_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
                   $(ASAP7_NLDM)/fakeram7_64x256.lib \
                   $(ASAP7_NLDM)/fakeram_256x64.lib

.PHONY: eqcheck

# Only exit 0 of eqcheck passes. The synthesis stages guide the proof of
# every netlist of the same RTL.
eqcheck: $(NETLIST) $(SYNTH_DIR)/bta.v
	tools/eqcheck.sh $(NETLIST) $(SYNTH_DIR)/stages $(SYNTH_LIST) $(EQCHECK_DIR) \
	    $(EQCHECK_WALL) $(EQCHECK_LIBERTY)

# ============================================================================
# Equivalence with the RTL of release 1.0
# ============================================================================

# The synthesized netlist of today's RTL against the RTL of release 1.0, read
# from its commit: the edits of release 1.1 change no function. The proof is
# eqcheck's, with the same hints and settings as every other netlist. The
# script is called directly, because the eqcheck rule would synthesize the
# netlist again from the file list that it is given.
RELEASE_1_0     := 98a333c
RELEASE_1_0_DIR := $(BUILD)/release-1.0

.PHONY: equivalence-release-1.0

equivalence-release-1.0: $(SYNTH_DIR)/bta.v
	@git cat-file -e $(RELEASE_1_0)^{commit} 2>/dev/null || \
	    { echo "equivalence-release-1.0: commit $(RELEASE_1_0) is not in this clone" >&2; exit 1; }
	rm -rf $(RELEASE_1_0_DIR)
	mkdir -p $(RELEASE_1_0_DIR)
	git archive $(RELEASE_1_0) rtl | tar -x -C $(RELEASE_1_0_DIR)
	sed 's@^rtl/@$(RELEASE_1_0_DIR)/rtl/@' $(RELEASE_1_0_DIR)/rtl/bta.f > $(RELEASE_1_0_DIR)/bta.f
	tools/eqcheck.sh $(SYNTH_DIR)/bta.v $(SYNTH_DIR)/stages $(RELEASE_1_0_DIR)/bta.f $(BUILD)/eqcheck/release-1.0 \
	    $(EQCHECK_WALL) $(EQCHECK_LIBERTY)
