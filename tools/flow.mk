# ----------------------------------------------------------------------------
# flow.mk    Make include of the tool rules, in dependency order
# ----------------------------------------------------------------------------

include tools/synth.mk
include tools/eqcheck.mk
include tools/pnr.mk

.PHONY: equiv-place

# Equivalence of the placed netlist, under the name the top Makefile uses.
equiv-place: eqcheck-place
