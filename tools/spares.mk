# ----------------------------------------------------------------------------
# spares.mk    Spare-cell report and its faulty inputs
# ----------------------------------------------------------------------------

.PHONY: spare-report spare-report-placed check-bad-spares

# ============================================================================
# Report
# ============================================================================

# Clusters, shares and reach of the routed layout, and the spare list that
# the next ECO reads. On a changed layout the spares that the change used
# are read from its plan.
LAYOUT_SPARES_USED ?=

spare-report: $(LAYOUT_DIR)/final.odb $(LAYOUT_SPARES_USED)
	set -o pipefail; SPARE_DB=$(LAYOUT_DIR)/final.odb SPARE_LIST=$(LAYOUT_DIR)/bta.spares SPARE_STAGE=final \
	    SPARE_USED=$(LAYOUT_SPARES_USED) $(LAYPNR) -exit scripts/spare_report.tcl 2>&1 \
	    | tee $(LAYOUT_DIR)/spare_report.log

# The placed layout has its chains and scan_en tree but no clock tree yet,
# so the flop clocks must sit on their port nets. Its list is kept apart
# from the routed one.
spare-report-placed: $(PNR_DIR)/place.odb
	set -o pipefail; SPARE_DB=$(PNR_DIR)/place.odb SPARE_LIST=$(PNR_DIR)/bta.place.spares SPARE_STAGE=placed \
	    $(LAYPNR) -exit scripts/spare_report.tcl 2>&1 | tee $(PNR_DIR)/spare_report_placed.log

# ============================================================================
# Faulty inputs
# ============================================================================

# The report must fail, exit 1, on a placed database where a spare NAND2
# drives a cell input, naming the spare, and on one with a grid cluster
# removed, through the reach. The second must also count more cells beyond
# the reach than the placed database itself, for that one may already miss
# the reach at a few cells.
check-bad-spares: $(PNR_DIR)/place.odb
	set -o pipefail; BAD_SPARES=driven $(LAYPNR) -exit flow/bad_spares_input.tcl 2>&1 \
	    | tee $(PNR_DIR)/bad_spares_driven_input.log
	@status=0; SPARE_DB=$(PNR_DIR)/bad/spare_driven.odb SPARE_LIST=$(PNR_DIR)/bad/spare_driven.spares \
	    SPARE_STAGE=placed $(LAYPNR) -exit scripts/spare_report.tcl \
	    > $(PNR_DIR)/bad/spare_report_driven.log 2>&1 || status=$$?; \
	test $$status -eq 1 || { echo "spare_report exited $$status, not 1, on a spare that drives a cell" >&2; exit 1; }
	@spare=$$(sed -n 's/^wrote .*: spare \([^ ]*\) drives .*/\1/p' $(PNR_DIR)/bad_spares_driven_input.log); \
	test -n "$$spare" || { echo "check-bad-spares: the driving spare is not named" >&2; exit 1; }; \
	grep -F "spare_report: MISS spare $$spare output " $(PNR_DIR)/bad/spare_report_driven.log \
	    || { echo "spare_report did not name the spare $$spare" >&2; exit 1; }
	@grep -F 'SPARE REPORT FAILED' $(PNR_DIR)/bad/spare_report_driven.log
	set -o pipefail; BAD_SPARES=missing $(LAYPNR) -exit flow/bad_spares_input.tcl 2>&1 \
	    | tee $(PNR_DIR)/bad_spares_missing_input.log
	@status=0; SPARE_DB=$(PNR_DIR)/bad/spare_missing.odb SPARE_LIST=$(PNR_DIR)/bad/spare_missing.spares \
	    SPARE_STAGE=placed $(LAYPNR) -exit scripts/spare_report.tcl \
	    > $(PNR_DIR)/bad/spare_report_missing.log 2>&1 || status=$$?; \
	test $$status -eq 1 || { echo "spare_report exited $$status, not 1, with a cluster removed" >&2; exit 1; }
	@grep -E '^spare_report: MISS .* beyond the reach of ' $(PNR_DIR)/bad/spare_report_missing.log \
	    || { echo "spare_report reported no cell beyond the reach with a cluster removed" >&2; exit 1; }
	@grep -F 'SPARE REPORT FAILED' $(PNR_DIR)/bad/spare_report_missing.log
	@status=0; SPARE_DB=$(PNR_DIR)/place.odb SPARE_LIST=$(PNR_DIR)/bad/spare_reference.spares SPARE_STAGE=placed \
	    $(LAYPNR) -exit scripts/spare_report.tcl > $(PNR_DIR)/bad/spare_report_reference.log 2>&1 || status=$$?; \
	test $$status -le 1 || { echo "spare_report could not judge the placed database" >&2; exit 1; }; \
	reference=$$(sed -n 's/^cells beyond the reach of .* um: \([0-9]*\)$$/\1/p' $(PNR_DIR)/bad/spare_report_reference.log); \
	faulty=$$(sed -n 's/^cells beyond the reach of .* um: \([0-9]*\)$$/\1/p' $(PNR_DIR)/bad/spare_report_missing.log); \
	test -n "$$reference" -a -n "$$faulty" || { echo "check-bad-spares: no count of cells beyond the reach" >&2; exit 1; }; \
	echo "cells beyond the reach: $$reference placed, $$faulty with a cluster removed"; \
	test $$faulty -gt $$reference || { echo "removing a cluster put no further cell beyond the reach" >&2; exit 1; }
