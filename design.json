{
  "top": "bta",
  "files": [
    "rtl/bta_clock_gate.v",
    "rtl/bta_sync.v",
    "rtl/bta_reset_sync.v",
    "rtl/bta_sram_node.v",
    "rtl/bta_sram_ray.v",
    "rtl/bta_row_csa.v",
    "rtl/bta_row_fp_sub.v",
    "rtl/bta_row_fp_mul.v",
    "rtl/bta_row_window.v",
    "rtl/bta_row_axis.v",
    "rtl/bta_row_slab.v",
    "rtl/bta_row_interval.v",
    "rtl/bta_row_sort.v",
    "rtl/bta_row_pack.v",
    "rtl/bta_row_node_buffer.v",
    "rtl/bta_ray_row.v",
    "rtl/bta_regs.v",
    "rtl/bta_ray_store.v",
    "rtl/bta_node_queue.v",
    "rtl/bta_read_seq.v",
    "rtl/bta_xbar.v",
    "rtl/bta_result_out.v",
    "rtl/bta.v"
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
      "tb/bta_tb_model.sv",
      "tb/bta_tb_stim.sv",
      "tb/bta_tb.sv"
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
  "spec": "doc/interface.rst",
  "model": "model/bta_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/pnr.mk",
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
