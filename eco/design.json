{
  "top": "bta",
  "files": [
    "build/eco/src/rtl/bta_clock_gate.v",
    "build/eco/src/rtl/bta_sync.v",
    "build/eco/src/rtl/bta_reset_sync.v",
    "build/eco/src/rtl/bta_sram_node.v",
    "build/eco/src/rtl/bta_sram_ray.v",
    "build/eco/src/rtl/bta_row_csa.v",
    "build/eco/src/rtl/bta_row_fp_sub.v",
    "build/eco/src/rtl/bta_row_fp_mul.v",
    "build/eco/src/rtl/bta_row_window.v",
    "build/eco/src/rtl/bta_row_axis.v",
    "build/eco/src/rtl/bta_row_slab.v",
    "build/eco/src/rtl/bta_row_interval.v",
    "build/eco/src/rtl/bta_row_sort.v",
    "build/eco/src/rtl/bta_row_pack.v",
    "build/eco/src/rtl/bta_row_node_buffer.v",
    "build/eco/src/rtl/bta_ray_row.v",
    "build/eco/src/rtl/bta_regs.v",
    "build/eco/src/rtl/bta_ray_store.v",
    "build/eco/src/rtl/bta_node_queue.v",
    "build/eco/src/rtl/bta_read_seq.v",
    "build/eco/src/rtl/bta_xbar.v",
    "build/eco/src/rtl/bta_result_out.v",
    "build/eco/src/rtl/bta.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68965,
      "target_ns": 0.68965
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bta_tb",
    "files": [
      "build/eco/src/tb/bta_tb_model.sv",
      "build/eco/src/tb/bta_tb_stim.sv",
      "build/eco/src/tb/bta_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/box_vectors.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=arith",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=ordering",
      "+test=conflicts",
      "+test=registers",
      "+test=credits",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=resets +sweep=core",
      "+test=resets +sweep=reg"
    ]
  },
  "spec": "build/eco/src/doc/interface.rst",
  "model": "build/eco/src/model/bta_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/eco.mk",
    "sdc": [
      "constraints/bta_func.sdc",
      "constraints/bta_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_node",
    "claimed": 64.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
