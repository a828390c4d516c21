// ----------------------------------------------------------------------------
// bta.f    Ordered RTL file list of the bta level
// ----------------------------------------------------------------------------

// Wrappers
rtl/bta_clock_gate.v
rtl/bta_sync.v
rtl/bta_reset_sync.v
rtl/bta_sram_node.v
rtl/bta_sram_ray.v

// Ray row
rtl/bta_row_csa.v
rtl/bta_row_fp_sub.v
rtl/bta_row_fp_mul.v
rtl/bta_row_window.v
rtl/bta_row_axis.v
rtl/bta_row_slab.v
rtl/bta_row_interval.v
rtl/bta_row_sort.v
rtl/bta_row_pack.v
rtl/bta_row_node_buffer.v
rtl/bta_ray_row.v

// Block units
rtl/bta_regs.v
rtl/bta_ray_store.v
rtl/bta_node_queue.v
rtl/bta_read_seq.v
rtl/bta_xbar.v
rtl/bta_result_out.v
rtl/bta.v
