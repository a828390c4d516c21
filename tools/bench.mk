# ----------------------------------------------------------------------------
# bench.mk    Bench runs and proofs outside the sign-off set
# ----------------------------------------------------------------------------

POPPY      ?= poppy
BENCH_DIR  := $(BUILD)/bench
BENCH_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_SRC   = $(shell sed -e 's@//.*@@' rtl/bta.f) macros/fakeram7_64x256.v macros/fakeram_256x64.v \
              $(BENCH_CELLS) tb/bta_tb_model.sv tb/bta_tb_stim.sv tb/bta_tb.sv
BENCH_SIM   = $(POPPY) sim --threads $(THREADS) --timescale 1ns/1ps
BENCH_ROWS_RUNS := test=workload test=arith test=ordering test=random+seed=1

.PHONY: bench-rows bench-queues bench-queues-bad

# ============================================================================
# Other ROWS sizes
# ============================================================================

# The sign-off runs build the default of one row, so these build two and
# three. Each run must end with BENCH PASS, and its log is kept.
bench-rows:
	@mkdir -p $(BENCH_DIR)
	@set -e; for rows in 2 3; do \
	    for run in $(BENCH_ROWS_RUNS); do \
	        log=$(BENCH_DIR)/rows$$rows.$$run.log; \
	        $(BENCH_SIM) -DBTA_ROWS=$$rows $(BENCH_SRC) \
	            --top bta_tb $$(echo +$$run | sed 's/+seed/ +seed/') +period_ns=0.68965 > $$log 2>&1 \
	            || { tail -20 $$log; echo "bench-rows: ROWS=$$rows $$run failed" >&2; exit 1; }; \
	        tail -1 $$log | grep -qx 'BENCH PASS' \
	            || { tail -20 $$log; echo "bench-rows: ROWS=$$rows $$run did not pass" >&2; exit 1; }; \
	        echo "ROWS=$$rows $$run: $$(grep -h 'FIGURE' $$log | head -1) BENCH PASS"; \
	    done; \
	done

# ============================================================================
# Write-queue watch
# ============================================================================

# The flood run with the bank queues of the ray store watched from inside,
# which the sign-off bench may not do.
bench-queues:
	@mkdir -p $(BENCH_DIR)
	@log=$(BENCH_DIR)/queues.log; \
	$(BENCH_SIM) -DBTA_QUEUE_WATCH $(BENCH_SRC) --top bta_tb +test=flood +period_ns=0.68965 > $$log 2>&1 \
	    || { tail -20 $$log; echo "bench-queues: flood run failed" >&2; exit 1; }; \
	tail -1 $$log | grep -qx 'BENCH PASS' \
	    || { tail -20 $$log; echo "bench-queues: flood run did not pass" >&2; exit 1; }; \
	grep -h '^flood: most writes' $$log || { echo "bench-queues: no queue figure" >&2; exit 1; }; \
	echo "bench-queues: BENCH PASS"

# The same run with the credits of the ray store overridden, which must trip
# the queue assertion. Run by hand, not part of the regular runs.
bench-queues-bad:
	@mkdir -p $(BENCH_DIR)
	@log=$(BENCH_DIR)/queues_bad.log; \
	if $(BENCH_SIM) -DBTA_FLOOD_NO_CREDITS $(BENCH_SRC) --top bta_tb +test=flood +period_ns=0.68965 \
	    > $$log 2>&1; then echo "bench-queues-bad: run passed with the credits overridden" >&2; exit 1; fi; \
	grep -m 1 'written when full' $$log \
	    || { tail -20 $$log; echo "bench-queues-bad: failed, but not on the queue assertion" >&2; exit 1; }; \
	echo "bench-queues-bad: queue assertion failed as intended"

# ============================================================================
# SRAM clock gating
# ============================================================================

# The bench wraps the testbench and checks on every core edge that each
# macro clock pulses exactly when its chip enable is set, or scan_en. Each
# run must end with BENCH PASS. The faulty run forces wrong gate enables and
# clocks, and must fail on them.
BENCH_GATING_SRC  = $(BENCH_SRC) bench/bta_clock_gating_tb.sv
BENCH_GATING_RUNS := test=workload test=ordering test=registers test=random+seed=1

.PHONY: bench-gating bench-gating-bad

bench-gating:
	@mkdir -p $(BENCH_DIR)
	@set -e; for run in $(BENCH_GATING_RUNS); do \
	    log=$(BENCH_DIR)/gating.$$run.log; \
	    $(BENCH_SIM) $(BENCH_GATING_SRC) --top bta_clock_gating_tb $$(echo +$$run | sed 's/+seed/ +seed/') \
	        +period_ns=0.68965 > $$log 2>&1 || { tail -20 $$log; echo "bench-gating: $$run failed" >&2; exit 1; }; \
	    tail -1 $$log | grep -qx 'BENCH PASS' || { tail -20 $$log; echo "bench-gating: $$run did not pass" >&2; exit 1; }; \
	    grep -h '^gating: 18 macros' $$log || { echo "bench-gating: no summary in $$run" >&2; exit 1; }; \
	done

bench-gating-bad:
	@mkdir -p $(BENCH_DIR)
	@log=$(BENCH_DIR)/gating_bad.log; \
	if $(BENCH_SIM) -DBTA_GATING_BAD $(BENCH_GATING_SRC) --top bta_clock_gating_tb +test=workload \
	    +period_ns=0.68965 > $$log 2>&1; then echo "bench-gating-bad: run passed with faulty gates" >&2; exit 1; fi; \
	for kind in 'clocked with ce_in low' 'ce_in high but not clocked' 'scan_en high but not clocked'; do \
	    grep -m 1 "gating: .* $$kind" $$log || { tail -20 $$log; echo "bench-gating-bad: no '$$kind' error" >&2; exit 1; }; \
	done; \
	echo "bench-gating-bad: the gating checks failed as intended"

# ============================================================================
# Two-cycle stages of the ray rows
# ============================================================================

# The bench wraps the testbench and checks, on every row, the spacing of rays,
# the node buffers against the rays that read them, and each stage pair A to
# F from launch to capture. An entry is ROWS:plusargs, and +expect names what
# the run must reach: a read delayed by a write (retried), first rays on an
# idle row on odd and even cycles (parity), back-to-back nodes (other) and a
# core reset with rays in flight (reset). The faulty run forces a ray into
# row 0 in two consecutive cycles and must fail on it.
BENCH_TWO_CYCLE_SRC  = $(BENCH_SRC) bench/bta_two_cycle_tb.sv
BENCH_TWO_CYCLE_RUNS := 1:test=workload+expect=other \
                        1:test=random+seed=1+expect=retried,parity,other \
                        1:test=starve+expect=retried,parity \
                        1:test=resets+seed=1+expect=reset \
                        3:test=random+seed=1+expect=retried,parity,other

.PHONY: bench-two-cycle bench-two-cycle-bad

bench-two-cycle:
	@mkdir -p $(BENCH_DIR)
	@set -e; for entry in $(BENCH_TWO_CYCLE_RUNS); do \
	    rows=$${entry%%:*}; run=$${entry#*:}; \
	    log=$(BENCH_DIR)/two_cycle.rows$$rows.$$run.log; \
	    $(BENCH_SIM) -DBTA_ROWS=$$rows $(BENCH_TWO_CYCLE_SRC) --top bta_two_cycle_tb \
	        $$(echo +$$run | sed 's/+/ +/g') +period_ns=0.68965 > $$log 2>&1 \
	        || { tail -20 $$log; echo "bench-two-cycle: ROWS=$$rows $$run failed" >&2; exit 1; }; \
	    tail -1 $$log | grep -qx 'BENCH PASS' \
	        || { tail -20 $$log; echo "bench-two-cycle: ROWS=$$rows $$run did not pass" >&2; exit 1; }; \
	    grep -q '^two-cycle: row 0 launches' $$log \
	        || { echo "bench-two-cycle: no summary in ROWS=$$rows $$run" >&2; exit 1; }; \
	    echo "ROWS=$$rows $$run:"; grep -h '^two-cycle: row' $$log; \
	done

bench-two-cycle-bad:
	@mkdir -p $(BENCH_DIR)
	@log=$(BENCH_DIR)/two_cycle_bad.log; \
	if $(BENCH_SIM) -DBTA_TWO_CYCLE_BAD $(BENCH_TWO_CYCLE_SRC) --top bta_two_cycle_tb +test=workload \
	    +period_ns=0.68965 > $$log 2>&1; then echo "bench-two-cycle-bad: run passed with a forced ray" >&2; exit 1; fi; \
	for kind in 'took rays in consecutive cycles' 'source changed between launch and capture'; do \
	    grep -m 1 "two-cycle: row 0 .*$$kind" $$log || { tail -20 $$log; echo "bench-two-cycle-bad: no '$$kind' error" >&2; exit 1; }; \
	done; \
	echo "bench-two-cycle-bad: the two-cycle checks failed as intended"

# ============================================================================
# Crossbar select in four states
# ============================================================================

# The copy sets the top bit of the row's select offset, which puts the select
# below bit 0 of the bank bus. The four-state run must read unknown ray data
# there and fail, and the same run on the design must pass. The sign-off
# simulator drops that offset bit, so only this run can see the change.
XBAR_BAD_DIR  := $(BENCH_DIR)/xbar_bad
XBAR_BAD_FROM := bank_data\[256 \* row_bank\[2 \* row +: 2\] +: 256\]
XBAR_BAD_TO   := bank_data[$$signed({1'"'"'b1, row_bank[2 * row +: 2], 8'"'"'h00}) +: 256]
XBAR_BAD_SRC   = $(subst rtl/bta_xbar.v,$(XBAR_BAD_DIR)/bta_xbar.v,$(BENCH_SRC))

.PHONY: bench-xbar-bad

bench-xbar-bad:
	@mkdir -p $(XBAR_BAD_DIR)
	@sed -e 's/$(XBAR_BAD_FROM)/$(XBAR_BAD_TO)/' rtl/bta_xbar.v > $(XBAR_BAD_DIR)/bta_xbar.v; \
	grep -qF "signed({1'b1, row_bank" $(XBAR_BAD_DIR)/bta_xbar.v \
	    || { echo "bench-xbar-bad: select line not found in rtl/bta_xbar.v" >&2; exit 1; }
	@log=$(XBAR_BAD_DIR)/design.log; \
	$(BENCH_SIM) $(BENCH_SRC) --top bta_tb +test=arith +period_ns=0.68965 > $$log 2>&1 \
	    || { tail -20 $$log; echo "bench-xbar-bad: arith run failed on the design" >&2; exit 1; }; \
	tail -1 $$log | grep -qx 'BENCH PASS' \
	    || { tail -20 $$log; echo "bench-xbar-bad: arith run did not pass on the design" >&2; exit 1; }; \
	echo "bench-xbar-bad: design: BENCH PASS"
	@log=$(XBAR_BAD_DIR)/select.log; \
	if $(BENCH_SIM) $(XBAR_BAD_SRC) --top bta_tb +test=arith +period_ns=0.68965 > $$log 2>&1; then \
	    echo "bench-xbar-bad: arith run passed with the select offset changed" >&2; exit 1; fi; \
	grep -m 1 'unknown result fields' $$log \
	    || { tail -20 $$log; echo "bench-xbar-bad: failed, but not on unknown results" >&2; exit 1; }; \
	echo "bench-xbar-bad: the changed select failed as intended"

# ============================================================================
# Ray-store queue proofs
# ============================================================================

# Both proofs are of release 2.0's ray store, whose mutant they answer, taken
# from its release commit; release 3.0 retimed the store's control. The queue
# proof shows that no bank queue holds four writes and that the entry a load
# would take is free unless a load arrives. The miter shows that
# a copy whose bank 3 entry 3 also loads when no load arrives drives the same
# outputs and macro accesses. Each has a faulty run in which reads go ahead
# of waiting writes, so a queue can fill, and that run must fail. The miter
# proof took about nine minutes, and its faulty run eight.
SBY              ?= sby
QUEUE_PROOF_DIR  := $(BENCH_DIR)/queue_proof
STORE_MITER_DIR  := $(BENCH_DIR)/store_miter
READS_FIRST_FROM := wire grant_write  = ~retry_q & (count_q != 3'"'"'d0);
READS_FIRST_TO   := wire grant_write  = ~retry_q \& ~read_request \& (count_q != 3'"'"'d0);
ENTRY_LOAD_FROM  := wire take_load   = push_load & (load_slot_index == entry);
ENTRY_LOAD_TO    := wire take_load   = ((b == 3 \&\& entry == 3) ? 1'"'"'b1 : push_load) \& (load_slot_index == entry);

STORE_RELEASE    := e8f900f
STORE_COPY       := $(BENCH_DIR)/store_release_2.0.v

.PHONY: bench-queue-proof bench-queue-proof-bad bench-store-miter bench-store-miter-bad $(STORE_COPY)

$(STORE_COPY):
	@mkdir -p $(@D)
	@git show $(STORE_RELEASE):rtl/bta_ray_store.v > $@.tmp && grep -q '^module bta_ray_store (' $@.tmp \
	    || { rm -f $@.tmp; echo "no ray store at release commit $(STORE_RELEASE)" >&2; exit 1; }
	@mv $@.tmp $@

# Runs one task of a proof file in bench/ and keeps its log.
# $(1) proof file, $(2) task, $(3) work folder
define run_sby
(cd bench && $(SBY) -f $(1) $(2) -d $(abspath $(3))/$(2) > $(abspath $(3))/$(2).log 2>&1)
endef

bench-queue-proof: $(STORE_COPY)
	@mkdir -p $(QUEUE_PROOF_DIR)
	@$(call run_sby,bta_queue_proof.sby,proof,$(QUEUE_PROOF_DIR)) \
	    || { grep -E 'summary|ERROR' $(QUEUE_PROOF_DIR)/proof.log; echo "bench-queue-proof: not proved" >&2; exit 1; }
	@grep -q 'DONE (PASS, rc=0)' $(QUEUE_PROOF_DIR)/proof.log \
	    || { echo "bench-queue-proof: no pass line" >&2; exit 1; }
	@echo "bench-queue-proof: PASS"

bench-queue-proof-bad: $(STORE_COPY)
	@mkdir -p $(QUEUE_PROOF_DIR)
	@sed -e 's/$(READS_FIRST_FROM)/$(READS_FIRST_TO)/' $(STORE_COPY) \
	    > $(QUEUE_PROOF_DIR)/bta_ray_store_reads_first.v; \
	grep -qF '~retry_q & ~read_request' $(QUEUE_PROOF_DIR)/bta_ray_store_reads_first.v \
	    || { echo "bench-queue-proof-bad: grant line not found in the release 2.0 ray store" >&2; exit 1; }
	@if $(call run_sby,bta_queue_proof.sby,reads_first,$(QUEUE_PROOF_DIR)); then \
	    echo "bench-queue-proof-bad: proved with reads first" >&2; exit 1; fi; \
	grep -q 'DONE (FAIL, rc=2)' $(QUEUE_PROOF_DIR)/reads_first.log \
	    || { grep -E 'summary|ERROR' $(QUEUE_PROOF_DIR)/reads_first.log; \
	         echo "bench-queue-proof-bad: ended without a counterexample" >&2; exit 1; }; \
	grep 'failed assertion' $(QUEUE_PROOF_DIR)/reads_first.log; \
	echo "bench-queue-proof-bad: the queue properties failed as intended"

$(STORE_MITER_DIR)/variant.v: $(STORE_COPY)
	@mkdir -p $(STORE_MITER_DIR)
	@sed -e 's/^module bta_ray_store (/module bta_ray_store_variant (/' \
	     -e 's/$(ENTRY_LOAD_FROM)/$(ENTRY_LOAD_TO)/' $< > $@.tmp; \
	grep -qF '(b == 3 && entry == 3)' $@.tmp && grep -q '^module bta_ray_store_variant' $@.tmp \
	    || { rm -f $@.tmp; echo "store miter: entry load line not found in $<" >&2; exit 1; }; \
	mv $@.tmp $@

bench-store-miter: $(STORE_MITER_DIR)/variant.v
	@$(call run_sby,bta_store_miter.sby,entry,$(STORE_MITER_DIR)) \
	    || { grep -E 'summary|ERROR' $(STORE_MITER_DIR)/entry.log; echo "bench-store-miter: not proved" >&2; exit 1; }
	@grep -q 'DONE (PASS, rc=0)' $(STORE_MITER_DIR)/entry.log \
	    || { echo "bench-store-miter: no pass line" >&2; exit 1; }
	@echo "bench-store-miter: PASS"

bench-store-miter-bad: $(STORE_MITER_DIR)/variant.v
	@sed -e 's/$(READS_FIRST_FROM)/$(READS_FIRST_TO)/' $(STORE_COPY) > $(STORE_MITER_DIR)/reference_reads_first.v; \
	sed -e 's/$(READS_FIRST_FROM)/$(READS_FIRST_TO)/' $(STORE_MITER_DIR)/variant.v > $(STORE_MITER_DIR)/variant_reads_first.v; \
	for copy in reference variant; do \
	    grep -qF '~retry_q & ~read_request' $(STORE_MITER_DIR)/$${copy}_reads_first.v \
	        || { echo "bench-store-miter-bad: grant line not found in the $$copy copy" >&2; exit 1; }; \
	done
	@if $(call run_sby,bta_store_miter.sby,entry_reads_first,$(STORE_MITER_DIR)); then \
	    echo "bench-store-miter-bad: no difference found with reads first" >&2; exit 1; fi; \
	grep -q 'DONE (FAIL, rc=2)' $(STORE_MITER_DIR)/entry_reads_first.log \
	    || { grep -E 'summary|ERROR' $(STORE_MITER_DIR)/entry_reads_first.log; \
	         echo "bench-store-miter-bad: ended without a counterexample" >&2; exit 1; }; \
	grep 'failed assertion' $(STORE_MITER_DIR)/entry_reads_first.log; \
	echo "bench-store-miter-bad: the copies differed as intended"

# ============================================================================
# Register reads across a core reset, and node spacing
# ============================================================================

# Both benches drive bta at its pins only. The reset-read bench sweeps the
# fall of rst_n over register reads in steps of 0.25 ns and checks the word
# each read returns. The node-stream bench times lane 0 of every node
# against the no-gap rule of a stream, over bursts, pauses and random
# traffic. An entry is bench:ROWS:plusargs. Every run must end with BENCH
# PASS and print its summary. The same runs on the RTL of commit
# b4f9ab4 must each fail on the message of its bench.
FAULTS_BEFORE      := b4f9ab4
FAULTS_BEFORE_DIR  := $(BENCH_DIR)/faults_before
FAULTS_OTHER_SRC    = macros/fakeram7_64x256.v macros/fakeram_256x64.v $(BENCH_CELLS)
BENCH_FAULTS_RUNS  := reset_read:1:case=all \
                      node_stream:1:run=exact \
                      node_stream:1:run=pause_sweep \
                      node_stream:2:run=stream \
                      node_stream:3:run=stream \
                      node_stream:2:run=pause_sweep \
                      node_stream:3:run=pause_sweep \
                      node_stream:1:run=random+seed=1 \
                      node_stream:2:run=random+seed=1 \
                      node_stream:3:run=random+seed=1

FAULTS_SUMMARY_reset_read  := ^reset-read: [a-z]* [A-Z0-9]* [0-9]* points,
FAULTS_SUMMARY_node_stream := ^node-stream: ROWS [0-9] [a-z_]*: [0-9]* nodes,
FAULTS_MESSAGE_reset_read  := reset-read: .*where the pre-reset word [0-9a-f]* is required
FAULTS_MESSAGE_node_stream := node-stream: .*lane 0 at n+[0-9]*, expected n+[0-9]* .*a gap of [0-9]* cycles

.PHONY: bench-faults bench-faults-before

bench-faults:
	@mkdir -p $(BENCH_DIR)
	@failed=""; \
	for entry in $(BENCH_FAULTS_RUNS); do \
	    bench=$${entry%%:*}; rest=$${entry#*:}; rows=$${rest%%:*}; run=$${rest#*:}; \
	    log=$(BENCH_DIR)/faults.$$bench.rows$$rows.$$run.log; \
	    case $$bench in \
	        reset_read) summary='$(FAULTS_SUMMARY_reset_read)' ;; \
	        *)          summary='$(FAULTS_SUMMARY_node_stream)' ;; \
	    esac; \
	    if $(BENCH_SIM) -DBTA_ROWS=$$rows $(shell sed -e 's@//.*@@' rtl/bta.f) $(FAULTS_OTHER_SRC) \
	           bench/bta_$${bench}_tb.sv --top bta_$${bench}_tb $$(echo +$$run | sed 's/+/ +/g') \
	           +period_ns=0.68965 > $$log 2>&1 \
	       && tail -1 $$log | grep -qx 'BENCH PASS' && grep -q "$$summary" $$log; then \
	        echo "$$bench ROWS=$$rows $$run: BENCH PASS"; grep -h "$$summary" $$log; \
	    else \
	        grep -h -m 3 -E '^(ERROR|FATAL)' $$log; \
	        echo "bench-faults: $$bench ROWS=$$rows $$run did not pass, see $$log" >&2; \
	        failed="$$failed $$bench:$$rows:$$run"; \
	    fi; \
	done; \
	test -z "$$failed" || { echo "bench-faults: failed:$$failed" >&2; exit 1; }

bench-faults-before:
	@mkdir -p $(FAULTS_BEFORE_DIR)/rtl
	@git show $(FAULTS_BEFORE):rtl/bta.f > $(FAULTS_BEFORE_DIR)/rtl/bta.f \
	    || { echo "bench-faults-before: no rtl/bta.f at $(FAULTS_BEFORE)" >&2; exit 1; }; \
	for file in $$(sed -e 's@//.*@@' $(FAULTS_BEFORE_DIR)/rtl/bta.f); do \
	    git show $(FAULTS_BEFORE):$$file > $(FAULTS_BEFORE_DIR)/$$file \
	        || { echo "bench-faults-before: no $$file at $(FAULTS_BEFORE)" >&2; exit 1; }; \
	done
	@wrong=""; \
	rtl=$$(sed -e 's@//.*@@' -e 's@^rtl/@$(FAULTS_BEFORE_DIR)/rtl/@' $(FAULTS_BEFORE_DIR)/rtl/bta.f); \
	for entry in $(BENCH_FAULTS_RUNS); do \
	    bench=$${entry%%:*}; rest=$${entry#*:}; rows=$${rest%%:*}; run=$${rest#*:}; \
	    log=$(FAULTS_BEFORE_DIR)/$$bench.rows$$rows.$$run.log; \
	    case $$bench in \
	        reset_read) message='$(FAULTS_MESSAGE_reset_read)' ;; \
	        *)          message='$(FAULTS_MESSAGE_node_stream)' ;; \
	    esac; \
	    if $(BENCH_SIM) -DBTA_ROWS=$$rows $$rtl $(FAULTS_OTHER_SRC) \
	           bench/bta_$${bench}_tb.sv --top bta_$${bench}_tb $$(echo +$$run | sed 's/+/ +/g') \
	           +period_ns=0.68965 > $$log 2>&1; then \
	        echo "bench-faults-before: $$bench ROWS=$$rows $$run passed on $(FAULTS_BEFORE)" >&2; \
	        wrong="$$wrong $$bench:$$rows:$$run"; \
	    elif tail -1 $$log | grep -qx 'BENCH PASS' || ! grep -q "$$message" $$log; then \
	        tail -5 $$log; \
	        echo "bench-faults-before: $$bench ROWS=$$rows $$run did not fail on its message" >&2; \
	        wrong="$$wrong $$bench:$$rows:$$run"; \
	    else \
	        echo "$$bench ROWS=$$rows $$run failed: $$(grep -h -m 1 -o "$$message" $$log)"; \
	    fi; \
	done; \
	test -z "$$wrong" || { echo "bench-faults-before: not failed as intended:$$wrong" >&2; exit 1; }; \
	echo "bench-faults-before: both benches failed on the RTL of $(FAULTS_BEFORE) as intended"

# ============================================================================
# Node queue unit
# ============================================================================

# The bench drives bta_node_queue alone and checks every load against the
# nodes accepted, node_ready against the nodes held, and the snapshot and
# capacity cases. An entry is ROWS:free mode:seed. The sequencer mode frees
# node buffers at the read sequencer's rate, the fast mode quicker, so that
# reads wait for the write buffer. Each run must end with BENCH PASS and
# print its summary. The faulty copy writes the pin register's data to the
# macros in place of the write buffer's head, and every run on it must fail
# on a data mismatch.
BENCH_NODE_QUEUE_SRC  = rtl/bta_clock_gate.v rtl/bta_sram_node.v macros/fakeram7_64x256.v $(BENCH_CELLS) \
                        bench/bta_node_queue_tb.sv
BENCH_NODE_QUEUE_RUNS := 1:sequencer:1 1:fast:2 2:sequencer:3 2:fast:4 3:sequencer:5 3:fast:6
NODE_QUEUE_BAD_DIR    := $(BENCH_DIR)/node_queue_bad
NODE_QUEUE_BAD_FROM   := mem_data_q <= buffer_any ? buffer_head : pin_data_q;
NODE_QUEUE_BAD_TO     := mem_data_q <= pin_data_q;

.PHONY: bench-node-queue bench-node-queue-bad

# Runs every entry on the given copy of the node queue and keeps the logs.
# $(1) node queue source, $(2) log prefix
define run_node_queue
for entry in $(BENCH_NODE_QUEUE_RUNS); do \
    rows=$${entry%%:*}; rest=$${entry#*:}; mode=$${rest%%:*}; seed=$${rest#*:}; \
    log=$(2).rows$$rows.$$mode.seed$$seed.log; \
    start=$$(date +%s); \
    $(BENCH_SIM) -DBTA_ROWS=$$rows $(1) $(BENCH_NODE_QUEUE_SRC) --top bta_node_queue_tb \
        +free=$$mode +seed=$$seed > $$log 2>&1; \
    echo $$? > $$log.rc; echo $$(( $$(date +%s) - start )) > $$log.time; \
done
endef

bench-node-queue:
	@mkdir -p $(BENCH_DIR)
	@$(call run_node_queue,rtl/bta_node_queue.v,$(BENCH_DIR)/node_queue)
	@failed=""; \
	for entry in $(BENCH_NODE_QUEUE_RUNS); do \
	    rows=$${entry%%:*}; rest=$${entry#*:}; mode=$${rest%%:*}; seed=$${rest#*:}; \
	    log=$(BENCH_DIR)/node_queue.rows$$rows.$$mode.seed$$seed.log; \
	    if [ "$$(cat $$log.rc)" = 0 ] && tail -1 $$log | grep -qx 'BENCH PASS' \
	       && grep -q '^node-queue: ROWS [0-9] seed [0-9]* [a-z]*: ' $$log; then \
	        echo "ROWS=$$rows $$mode seed $$seed: BENCH PASS in $$(cat $$log.time) s"; \
	        grep -h '^node-queue: ROWS [0-9] seed' $$log; \
	    else \
	        grep -h -m 3 -E '^(ERROR|FATAL)' $$log; \
	        echo "bench-node-queue: ROWS=$$rows $$mode seed $$seed did not pass, see $$log" >&2; \
	        failed="$$failed $$entry"; \
	    fi; \
	done; \
	test -z "$$failed" || { echo "bench-node-queue: failed:$$failed" >&2; exit 1; }

bench-node-queue-bad:
	@mkdir -p $(NODE_QUEUE_BAD_DIR)
	@sed -e 's/$(NODE_QUEUE_BAD_FROM)/$(NODE_QUEUE_BAD_TO)/' rtl/bta_node_queue.v \
	    > $(NODE_QUEUE_BAD_DIR)/bta_node_queue.v; \
	if cmp -s rtl/bta_node_queue.v $(NODE_QUEUE_BAD_DIR)/bta_node_queue.v \
	   || ! grep -qF '$(NODE_QUEUE_BAD_TO)' $(NODE_QUEUE_BAD_DIR)/bta_node_queue.v; then \
	    echo "bench-node-queue-bad: data register line not found in rtl/bta_node_queue.v" >&2; exit 1; fi
	@$(call run_node_queue,$(NODE_QUEUE_BAD_DIR)/bta_node_queue.v,$(NODE_QUEUE_BAD_DIR)/run)
	@wrong=""; \
	for entry in $(BENCH_NODE_QUEUE_RUNS); do \
	    rows=$${entry%%:*}; rest=$${entry#*:}; mode=$${rest%%:*}; seed=$${rest#*:}; \
	    log=$(NODE_QUEUE_BAD_DIR)/run.rows$$rows.$$mode.seed$$seed.log; \
	    if [ "$$(cat $$log.rc)" = 0 ] || tail -1 $$log | grep -qx 'BENCH PASS'; then \
	        echo "bench-node-queue-bad: ROWS=$$rows $$mode seed $$seed passed on the faulty copy" >&2; \
	        wrong="$$wrong $$entry"; \
	    elif ! grep -q '^ERROR: .*node-queue: cycle [0-9]*: data mismatch on row' $$log; then \
	        grep -h -m 3 -E '^(ERROR|FATAL)' $$log; \
	        echo "bench-node-queue-bad: ROWS=$$rows $$mode seed $$seed failed, but not on a data mismatch" >&2; \
	        wrong="$$wrong $$entry"; \
	    else \
	        echo "ROWS=$$rows $$mode seed $$seed failed in $$(cat $$log.time) s: $$(grep -h -m 1 -o 'node-queue: cycle [0-9]*: data mismatch.*' $$log)"; \
	    fi; \
	done; \
	test -z "$$wrong" || { echo "bench-node-queue-bad: not failed as intended:$$wrong" >&2; exit 1; }; \
	echo "bench-node-queue-bad: every run failed on a data mismatch as intended"
