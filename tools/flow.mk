# ----------------------------------------------------------------------------
# flow.mk    Make include of the tool rules, in dependency order
# ----------------------------------------------------------------------------

include tools/synth.mk
include tools/eqcheck.mk
include tools/pnr.mk
include tools/spares.mk
include tools/handoff.mk
include tools/bench.mk
include tools/dft.mk

.PHONY: equivalence

# Equivalence of a netlist (NETLIST, default the synthesized one) to the RTL.
equivalence: eqcheck

.PHONY: equivalence-final

# Equivalence of the routed netlist to the RTL.
equivalence-final: $(PNR_DIR)/final.odb
	$(MAKE) --no-print-directory eqcheck NETLIST=$(PNR_DIR)/final.v SYNTH_DIR=$(BUILD)/synth
