# ----------------------------------------------------------------------------
# eco.mk    Release 1.2 patches: copy, bench, synthesis, equivalence
# ----------------------------------------------------------------------------

ECO_DIR        := $(BUILD)/eco
ECO_PATCH_DIR  ?= eco
ECO_SRC        := $(ECO_DIR)/src
ECO_BASE       := $(ECO_DIR)/base
ECO_TREES      := rtl tb model doc macros
ECO_ORDER      := rtl doc model tb
ECO_TB_FILES   ?= tb/bta_tb_model.sv tb/bta_tb_stim.sv tb/bta_tb.sv
ECO_PERIOD_NS  ?= 0.68965

# A run is its plusargs joined without spaces, such as test=resets+seed=1.
# ECO_TB_RUNS holds the runs that the testbench patch adds.
ECO_TB_RUNS    ?= test=idle test=counters
ECO_BENCH_RUNS ?= test=workload test=ordering test=registers $(ECO_TB_RUNS)

.PHONY: eco-src eco-bench eco-bench-base eco-synth eco-equivalence

# ============================================================================
# Patched copies
# ============================================================================

# Copy the trees into $(1), apply the patches named in $(2) that exist, in
# that order, and write the file list of the copy. A patch passes only when
# every line it prints names a patched file, so a hunk that lands at an
# offset fails as a reject does.
define eco_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r $(ECO_TREES) $(1)/
	@for name in $(2); do \
	    file=$(abspath $(ECO_PATCH_DIR))/$$name.patch; \
	    test -f $$file || continue; \
	    output=$$(patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(1) -i $$file 2>&1); \
	    status=$$?; \
	    echo "$$output" | sed 's/^/    /'; \
	    if [ $$status -ne 0 ]; then echo "eco: $$name.patch does not apply (exit $$status)" >&2; exit 1; fi; \
	    if echo "$$output" | grep -qv '^patching file '; then \
	        echo "eco: $$name.patch applies only with offsets or notes" >&2; exit 1; fi; \
	    echo "eco: $$name.patch applied to $(1)"; \
	done
	sed 's@^rtl/@$(1)/rtl/@' $(1)/rtl/bta.f > $(1)/bta.f
endef

eco-src:
	@test -f $(ECO_PATCH_DIR)/rtl.patch || { echo "eco-src: no $(ECO_PATCH_DIR)/rtl.patch" >&2; exit 1; }
	@extra=$$(cd $(ECO_PATCH_DIR) && ls *.patch | grep -vxE '(rtl|doc|model|tb)\.patch'); \
	    if [ -n "$$extra" ]; then echo "eco-src: unknown patch $$extra in $(ECO_PATCH_DIR)" >&2; exit 1; fi
	$(call eco_copy,$(ECO_SRC),$(ECO_ORDER))

# ============================================================================
# Bench
# ============================================================================

# The simulator on copy $(1) with run $(2). A run's own period wins over
# the default.
eco_sim = $(BENCH_SIM) $$(sed -e 's@//.*@@' $(1)/bta.f) $(1)/macros/fakeram7_64x256.v $(1)/macros/fakeram_256x64.v \
    $(BENCH_CELLS) $(addprefix $(1)/,$(ECO_TB_FILES)) --top bta_tb $$(echo +$(2) | sed 's/+/ +/g') \
    $$(case $(2) in *period_ns=*) ;; *) echo +period_ns=$(ECO_PERIOD_NS) ;; esac)

# Every run on the patched copy must end with BENCH PASS.
eco-bench: eco-src
	@test -n "$(strip $(ECO_BENCH_RUNS))" || { echo "eco-bench: ECO_BENCH_RUNS names no run" >&2; exit 1; }
	@mkdir -p $(ECO_DIR)/bench
	@failed=""; \
	for run in $(ECO_BENCH_RUNS); do \
	    log=$(ECO_DIR)/bench/$$(echo $$run | tr '=+' '-.').log; \
	    if $(call eco_sim,$(ECO_SRC),$$run) > $$log 2>&1 && tail -n 1 $$log | grep -qx 'BENCH PASS'; then \
	        echo "$$run: BENCH PASS $$(grep -h '^FIGURE' $$log | head -n 1)"; \
	    else \
	        tail -n 20 $$log; echo "eco-bench: $$run did not pass, log $$log" >&2; failed="$$failed $$run"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-bench: failed:$$failed" >&2; exit 1; fi; \
	echo "eco-bench: $(words $(ECO_BENCH_RUNS)) runs passed on the patched copy"

# The new runs on release 1.1 with only the testbench patch. Each must reach
# the bench's own verdict and fail with counted errors. A run that passes, a
# build error or a watchdog stop fails this check.
eco-bench-base:
	@test -n "$(strip $(ECO_TB_RUNS))" || { echo "eco-bench-base: ECO_TB_RUNS names no run" >&2; exit 1; }
	@test -f $(ECO_PATCH_DIR)/tb.patch || { echo "eco-bench-base: no $(ECO_PATCH_DIR)/tb.patch" >&2; exit 1; }
	$(call eco_copy,$(ECO_BASE),tb)
	@mkdir -p $(ECO_DIR)/bench
	@wrong=""; \
	for run in $(ECO_TB_RUNS); do \
	    log=$(ECO_DIR)/bench/base.$$(echo $$run | tr '=+' '-.').log; \
	    $(call eco_sim,$(ECO_BASE),$$run) > $$log 2>&1; \
	    if tail -n 1 $$log | grep -qE '^BENCH FAIL \([0-9]+ errors\)$$'; then \
	        echo "$$run: $$(tail -n 1 $$log) on release 1.1, first: $$(grep -m 1 'cycle [0-9]*:' $$log)"; \
	    else \
	        tail -n 20 $$log; echo "eco-bench-base: $$run did not fail on its checks, log $$log" >&2; \
	        wrong="$$wrong $$run"; \
	    fi; \
	done; \
	if [ -n "$$wrong" ]; then echo "eco-bench-base: not shown to fail:$$wrong" >&2; exit 1; fi; \
	echo "eco-bench-base: $(words $(ECO_TB_RUNS)) runs fail on release 1.1"

# ============================================================================
# Synthesis and equivalence
# ============================================================================

ECO_SYNTH_DIR := $(ECO_DIR)/synth

# The synthesis rule on the patched file list. Its log may hold no warning
# that the release 1.1 log lacks, paths of the copy aside, and the cell count
# is given against 1.1.
eco-synth: eco-src $(SYNTH_DIR)/bta.v
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_LIST=$(ECO_SRC)/bta.f
	@for file in $(SYNTH_DIR)/synth.log $(SYNTH_DIR)/bta_cells.rpt $(ECO_SYNTH_DIR)/synth.log \
	    $(ECO_SYNTH_DIR)/bta_cells.rpt; do \
	    test -f $$file || { echo "eco-synth: missing $$file" >&2; exit 1; }; done
	@grep '^Warning' $(SYNTH_DIR)/synth.log | sort -u > $(ECO_SYNTH_DIR)/warnings_1.1.txt; \
	grep '^Warning' $(ECO_SYNTH_DIR)/synth.log | sed 's@$(ECO_SRC)/@@g' | sort -u > $(ECO_SYNTH_DIR)/warnings.txt; \
	new=$$(comm -13 $(ECO_SYNTH_DIR)/warnings_1.1.txt $(ECO_SYNTH_DIR)/warnings.txt); \
	if [ -n "$$new" ]; then echo "$$new"; echo "eco-synth: new synthesis warnings" >&2; exit 1; fi; \
	echo "eco-synth: $$(wc -l < $(ECO_SYNTH_DIR)/warnings.txt) warnings, each also in release 1.1"
	@base=$$(awk '$$1 == "standard" {print $$2}' $(SYNTH_DIR)/bta_cells.rpt); \
	eco=$$(awk '$$1 == "standard" {print $$2}' $(ECO_SYNTH_DIR)/bta_cells.rpt); \
	for count in "$$base" "$$eco"; do case "$$count" in ''|*[!0-9]*) \
	    echo "eco-synth: no standard-cell count in a cell report" >&2; exit 1 ;; esac; done; \
	echo "eco-synth: $$eco standard cells, release 1.1 $$base, difference $$(( eco - base ))"

# The patched netlist against the patched RTL, guided by its own synthesis.
eco-equivalence: eco-synth
	$(MAKE) --no-print-directory eqcheck NETLIST=$(ECO_SYNTH_DIR)/bta.v SYNTH_DIR=$(ECO_SYNTH_DIR) \
	    SYNTH_LIST=$(ECO_SRC)/bta.f EQCHECK_DIR=$(ECO_DIR)/eqcheck

# ============================================================================
# Layout of the change
# ============================================================================

# The budget reads the release 1.1 routed database and its spare list, and
# writes the plan; the change is then made on a copy in metal only, streamed
# to GDS, and its netlist proved equal to the patched RTL. The base database
# is only read. The change is redone when the content of its scripts or plan
# changes, or when the base flow writes a new database.
ECO_BUDGET_DIR := $(BUILD)/eco_budget
ECO_PNR_DIR    := $(BUILD)/eco_pnr
ECO_PLAN       := $(ECO_BUDGET_DIR)/eco_plan.txt

.PHONY: eco-budget eco-layout eco-layout-equivalence

# The spare list of release 1.1, as its hand-off gives it, kept only if the
# report passed.
$(ECO_BUDGET_DIR)/base.spares: $(PNR_DIR)/final.odb scripts/spare_report.tcl flow/common.tcl
	@mkdir -p $(ECO_BUDGET_DIR)
	@rm -f $@
	set -o pipefail; SPARE_DB=$(PNR_DIR)/final.odb SPARE_LIST=$@.part SPARE_STAGE=final \
	    $(LAYPNR) -exit scripts/spare_report.tcl 2>&1 | tee $(ECO_BUDGET_DIR)/base_spares.log
	mv $@.part $@

$(ECO_PLAN): $(PNR_DIR)/final.odb $(ECO_BUDGET_DIR)/base.spares scripts/eco_budget.tcl
	@mkdir -p $(ECO_BUDGET_DIR)
	@rm -f $@
	set -o pipefail; BUDGET_DB=$(PNR_DIR)/final.odb BUDGET_SPARES=$(ECO_BUDGET_DIR)/base.spares \
	    BUDGET_REPORT=$(ECO_BUDGET_DIR)/eco_budget.rpt BUDGET_PLAN=$@ \
	    $(LAYPNR) -exit scripts/eco_budget.tcl 2>&1 | tee $(ECO_BUDGET_DIR)/eco_budget.log
	@test -s $@

eco-budget: $(ECO_PLAN)

$(ECO_PNR_DIR)/eco.stamp: $(ECO_PLAN) flow/eco_idle.tcl flow/common.tcl flow/corners.tcl
	@scripts/stamp.sh $@ $^

$(ECO_PNR_DIR)/final.odb: $(ECO_PNR_DIR)/eco.stamp $(PNR_DIR)/final.odb
	@mkdir -p $(ECO_PNR_DIR)
	set -o pipefail; PNR_DIR=$(ECO_PNR_DIR) ECO_BASE_DB=$(PNR_DIR)/final.odb ECO_PLAN=$(ECO_PLAN) \
	    $(LAYPNR) -exit flow/eco_idle.tcl 2>&1 | tee $(ECO_PNR_DIR)/eco_idle.log

$(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.v $(ECO_PNR_DIR)/final.spef: $(ECO_PNR_DIR)/final.odb ;

$(ECO_PNR_DIR)/final.gds: $(ECO_PNR_DIR)/final.odb flow/gds.py
	$(call pnr_gds,$(ECO_PNR_DIR))

eco-layout: $(ECO_PNR_DIR)/final.gds

# The changed netlist must equal the patched RTL, and must differ from the
# release 1.1 RTL.
eco-layout-equivalence: $(ECO_PNR_DIR)/final.odb eco-synth
	tools/eqcheck.sh $(ECO_PNR_DIR)/final.v $(ECO_SYNTH_DIR)/stages $(ECO_SRC)/bta.f $(ECO_PNR_DIR)/eqcheck \
	    $(EQCHECK_WALL) $(EQCHECK_LIBERTY)
	@status=0; tools/eqcheck.sh $(ECO_PNR_DIR)/final.v $(ECO_SYNTH_DIR)/stages $(SYNTH_LIST) \
	    $(ECO_PNR_DIR)/eqcheck_base $(EQCHECK_WALL) $(EQCHECK_LIBERTY) > $(ECO_PNR_DIR)/eqcheck_base.log 2>&1 \
	    || status=$$?; \
	if [ $$status -ne 1 ]; then cat $(ECO_PNR_DIR)/eqcheck_base.log; \
	    echo "eco-layout-equivalence: the proof against release 1.1 gave exit $$status, not 1" >&2; exit 1; fi; \
	grep -h 'Verdict' $(ECO_PNR_DIR)/eqcheck_base/eqcheck.out; \
	echo "eco-layout-equivalence: the changed netlist differs from release 1.1, as it must"

# Nets and paths of the plan on the release 1.1 layout and on the change,
# at SS, each on the parasitics of its sign-off run when given, else on the
# router's extraction.
ECO_REPORT_DIR       := $(BUILD)/eco_report
ECO_REPORT_BASE_SPEF ?=
ECO_REPORT_SPEF      ?=

.PHONY: eco-report

eco-report: $(ECO_PNR_DIR)/final.odb
	@mkdir -p $(ECO_REPORT_DIR)
	set -o pipefail; REPORT_DB=$(PNR_DIR)/final.odb REPORT_SPEF=$(ECO_REPORT_BASE_SPEF) REPORT_PLAN=$(ECO_PLAN) \
	    $(LAYPNR) -exit scripts/eco_report.tcl 2>&1 | grep -v '^\[INFO' | tee $(ECO_REPORT_DIR)/base_ss.rpt
	set -o pipefail; REPORT_DB=$(ECO_PNR_DIR)/final.odb REPORT_SPEF=$(ECO_REPORT_SPEF) REPORT_PLAN=$(ECO_PLAN) \
	    $(LAYPNR) -exit scripts/eco_report.tcl 2>&1 | grep -v '^\[INFO' | tee $(ECO_REPORT_DIR)/eco_ss.rpt

# The changed layout drawn by OpenROAD, the changed nets marked over it,
# and a zoom on the east channel where the change lies.
ECO_ZOOM_BOX := 150,55,200,125

.PHONY: eco-picture

$(ECO_PNR_DIR)/bta_final.png: $(ECO_PNR_DIR)/final.odb flow/draw.tcl
	set -o pipefail; PNR_DIR=$(ECO_PNR_DIR) DRAW_STAGE=final QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -exit flow/draw.tcl 2>&1 | tail -n 5

eco-picture: $(ECO_PNR_DIR)/bta_final.png scripts/mark_eco_nets.py
	$(PYTHON_EXE) scripts/mark_eco_nets.py $< $(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/eco_idle.rpt \
	    $(ECO_PNR_DIR)/bta_eco_nets.png $(ECO_ZOOM_BOX) $(ECO_PNR_DIR)/bta_eco_nets_east.png
	$(PYTHON) scripts/shrink_png.py $(ECO_PNR_DIR)/bta_eco_nets.png $(ECO_PNR_DIR)/bta_eco_nets_small.png 2
