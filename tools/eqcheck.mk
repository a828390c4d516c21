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
