# ----------------------------------------------------------------------------
# dft.mk    Scan shift and reset X rules with Poppy
# ----------------------------------------------------------------------------

POPPY           ?= poppy
DFT_DIR         := $(BUILD)/dft
DFT_THREADS     ?= $(THREADS)
SCAN_NETLIST    ?= $(PNR_DIR)/place.v
SCAN_NAME        = $(notdir $(basename $(SCAN_NETLIST)))
SCAN_CHAINS     ?= $(if $(filter place,$(SCAN_NAME)),$(PNR_DIR)/bta.chains,$(PNR_DIR)/bta.cts.chains)
SCAN_MARGIN     ?= 100
SCAN_RUN         = $(DFT_DIR)/scan/$(SCAN_NAME)
SCAN_BAD_RUN    := $(DFT_DIR)/scan_bad
XCHECK_NETLISTS ?= $(SYNTH_DIR)/bta.v $(PNR_DIR)/place.v
XCHECK_BAD_RUN  := $(DFT_DIR)/xcheck_bad

# Gate netlists run from X in four states without delays, with the kit's
# RVT models behind the generated LVT and SLVT wrappers.
DFT_SIM = $(POPPY) sim --threads $(DFT_THREADS) --build-threads $(DFT_THREADS) \
              --timescale 1ns/1ps -nospecify

.PHONY: scan-shift scan-shift-bad xcheck xcheck-bad

# ============================================================================
# Run helper
# ============================================================================

# run folder, testbench top, plusargs. The status is recorded, not acted on,
# so that the check script reports every chain or output before it fails.
define dft_sim
cd $(1) && { $(DFT_SIM) -f sources.f +incdir+. --top $(2) $(3) > sim.log 2>&1; echo $$? > status; }
endef

# ============================================================================
# Scan shift
# ============================================================================

# Shift mode on SCAN_NETLIST (the placed netlist unless set, such as a routed
# final.v) against its chain file. The clock tree stage orders the chains
# again, so a netlist after it is held to bta.cts.chains.
scan-shift:
	@start=$$(date +%s); \
	$(PYTHON) scripts/scan_shift.py prepare $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_RUN) $(SCAN_MARGIN) && \
	$(call dft_sim,$(SCAN_RUN),scan_shift_tb,) && cd $(CURDIR) && \
	$(PYTHON) scripts/scan_shift.py check $(SCAN_RUN); result=$$?; \
	echo "scan-shift: $$(( $$(date +%s) - start )) s"; exit $$result

# The same check on a copy of the netlist with the SI links of two flops in
# chains 3 and 5 swapped. Both the trace and the testbench must fail, and
# the testbench on exactly those two chains.
scan-shift-bad:
	@$(PYTHON) scripts/scan_shift.py break $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BAD_RUN)
	@$(PYTHON) scripts/scan_shift.py prepare $(SCAN_BAD_RUN)/bta_bad.v $(SCAN_BAD_RUN)/bta.chains \
	    $(SCAN_BAD_RUN) $(SCAN_MARGIN)
	@$(call dft_sim,$(SCAN_BAD_RUN),scan_shift_tb,)
	@if $(PYTHON) scripts/scan_shift.py check $(SCAN_BAD_RUN) > $(SCAN_BAD_RUN)/check.log; then \
	    cat $(SCAN_BAD_RUN)/check.log; echo "scan_shift passed a netlist with two links swapped" >&2; exit 1; fi
	@grep -E '^ +(3|5) |MISS|FAILED' $(SCAN_BAD_RUN)/check.log
	@grep -F 'SCAN SHIFT FAIL 2 of 33 chains' $(SCAN_BAD_RUN)/sim.log
	@grep -F 'chain 3: scan_out[3] is fed from scan_in[5]' $(SCAN_BAD_RUN)/check.log > /dev/null
	@grep -F 'chain 5: scan_out[5] is fed from scan_in[3]' $(SCAN_BAD_RUN)/check.log > /dev/null

# ============================================================================
# Control outputs after reset
# ============================================================================

# Every netlist of XCHECK_NETLISTS is run before the target fails.
xcheck:
	@test -n "$(strip $(XCHECK_NETLISTS))" || { echo "xcheck: no netlist given" >&2; exit 1; }
	@failed=0; for netlist in $(XCHECK_NETLISTS); do \
	    start=$$(date +%s); \
	    run=$(DFT_DIR)/xcheck/$$(basename $$netlist .v); \
	    $(PYTHON) scripts/xcheck.py prepare $$netlist $$run || { failed=1; continue; }; \
	    ( $(call dft_sim,$$run,xcheck_tb,) ); \
	    $(PYTHON) scripts/xcheck.py check $$run || failed=1; \
	    echo "xcheck: $$(( $$(date +%s) - start )) s"; \
	done; test $$failed -eq 0

# The check must fail on each netlist with the reset of the reg_ack register
# held inactive, and on the synthesized netlist sampled from one rising edge
# earlier, before the reset has reached the registers.
xcheck-bad:
	@test -n "$(strip $(XCHECK_NETLISTS))" || { echo "xcheck-bad: no netlist given" >&2; exit 1; }
	@for netlist in $(XCHECK_NETLISTS); do \
	    run=$(XCHECK_BAD_RUN)/$$(basename $$netlist .v); \
	    $(PYTHON) scripts/xcheck.py break $$netlist $$run/in/bta_bad.v || exit 1; \
	    $(PYTHON) scripts/xcheck.py prepare $$run/in/bta_bad.v $$run > /dev/null || exit 1; \
	    ( $(call dft_sim,$$run,xcheck_tb,) ); \
	    if $(PYTHON) scripts/xcheck.py check $$run > $$run/check.log; then \
	        cat $$run/check.log; echo "xcheck passed $$netlist with a reset cut" >&2; exit 1; fi; \
	    grep -E '^reg_ack|FAILED' $$run/check.log; \
	    grep -q -E '^reg_ack .* MISS$$' $$run/check.log || { echo "xcheck missed the cut reset" >&2; exit 1; }; \
	done
	@run=$(XCHECK_BAD_RUN)/early; \
	$(PYTHON) scripts/xcheck.py prepare $(SYNTH_DIR)/bta.v $$run > /dev/null || exit 1; \
	( $(call dft_sim,$$run,xcheck_tb,+arm_rises=2) ); \
	if $(PYTHON) scripts/xcheck.py check $$run > $$run/check.log; then \
	    cat $$run/check.log; echo "xcheck passed samples taken before the reset" >&2; exit 1; fi; \
	grep -E 'MISS|FAILED|rising edges' $$run/check.log
