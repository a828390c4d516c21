# ----------------------------------------------------------------------------
# bench.mk    Bench runs of the other ROWS sizes in the simulator
# ----------------------------------------------------------------------------

POPPY      ?= poppy
BENCH_DIR  := $(BUILD)/bench
BENCH_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_SRC   = $(shell sed -e 's@//.*@@' rtl/bta.f) macros/fakeram7_64x256.v macros/fakeram_256x64.v \
              $(BENCH_CELLS) tb/bta_tb_model.sv tb/bta_tb_stim.sv tb/bta_tb.sv
BENCH_ROWS_RUNS := test=workload test=arith test=ordering test=random+seed=1

.PHONY: bench-rows

# The bench built with ROWS = 1 and 3 (the sign-off runs build the default of
# 2): each run must end with BENCH PASS, and its log is kept.
bench-rows:
	@mkdir -p $(BENCH_DIR)
	@set -e; for rows in 1 3; do \
	    for run in $(BENCH_ROWS_RUNS); do \
	        log=$(BENCH_DIR)/rows$$rows.$$run.log; \
	        $(POPPY) sim --threads $(THREADS) --timescale 1ns/1ps -DBTA_ROWS=$$rows $(BENCH_SRC) \
	            --top bta_tb $$(echo +$$run | sed 's/+seed/ +seed/') +period_ns=0.68965 > $$log 2>&1 \
	            || { tail -20 $$log; echo "bench-rows: ROWS=$$rows $$run failed" >&2; exit 1; }; \
	        tail -1 $$log | grep -qx 'BENCH PASS' \
	            || { tail -20 $$log; echo "bench-rows: ROWS=$$rows $$run did not pass" >&2; exit 1; }; \
	        echo "ROWS=$$rows $$run: $$(grep -h 'FIGURE' $$log | head -1) BENCH PASS"; \
	    done; \
	done
