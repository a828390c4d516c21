# ----------------------------------------------------------------------------
# bta_func.sdc    Functional mode constraints for bta
# ----------------------------------------------------------------------------

# Times in ps, loads in fF. The flow aims at the 1.6 GHz grade's period, and
# each sign-off level gives its own in CORE_PERIOD_PS.
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
} else {
    set core_period 625.0
}
set reg_period      5000.0
set core_input      310.0
set core_output     280.0
set reg_port_delay  2500.0

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk     -period $core_period [get_ports clk]
create_clock -name clk_reg -period $reg_period  [get_ports clk_reg]

set_clock_uncertainty -setup 20.0 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]

# ============================================================================
# Test controls
# ============================================================================

# Scan shift and the reset bypass are off in functional operation, so test_mode
# and scan_en are held low. The clock gates' test pins and the scan muxes are
# then static and the synchronized resets drive the flops.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drivers, loads and derates
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_inputs]
set_load 4.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have only a typical view, so their delays carry 10%.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ============================================================================
# Core ports on clk
# ============================================================================

# Budgets count from the mean clock arrival at the registers once the tree is
# built, and from the ideal clock before.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

set core_inputs [get_ports {node_valid node_group* node_tag* node_data*
                            ray_valid ray_slot* ray_data*
                            tmax_valid tmax_slot* tmax_data*
                            res_credit}]
set core_outputs [get_ports {node_ready ray_ready tmax_ready
                             res_valid res_slot* res_tag* res_hit*
                             res_order* res_dist*}]

set_input_delay  {*}$core_clock -max $core_input  $core_inputs
set_input_delay  {*}$core_clock -min 0.0          $core_inputs
set_output_delay {*}$core_clock -max $core_output $core_outputs
set_output_delay {*}$core_clock -min 0.0          $core_outputs

# ============================================================================
# Ray row stages on clk
# ============================================================================

# A ray row takes a ray at most every other cycle, and each of its stage
# registers loads only on the ray's valid delayed to that stage. Where a
# per-ray stage has no register for one cycle, its logic runs over two cycles
# from the registers before to those after, and is timed so below. Every
# endpoint named here loads on its stage's delayed valid alone.
#
# The patterns keep the brackets of the flat instance names as they are.
# Synthesis, the layout tools and the sign-off timer all match them as
# written, and the sign-off timer finds nothing where they are escaped.
set row  {g_row[*].u_row}
set axis {g_row[*].u_row.g_axis[*].u_axis}

# Origin subtract, a two-cycle per-ray stage from the ray register (stage 1)
# to the difference (stage 3). Rays come at least two cycles apart, so the ray
# register and the node buffer that the ray selects hold until capture. The
# other buffer may load meanwhile, but the select keeps it out. Proof:
# formal/row_merge_A.sby.
set subtract_from [get_cells [list "$row.s1_ray*" "$row.s1_buf*" "$row.u_node.node*"]]
set subtract_to   [get_cells [list "$axis.u_sub.diff_*"]]
set_multicycle_path 2 -setup -from $subtract_from -to $subtract_to
set_multicycle_path 1 -hold  -from $subtract_from -to $subtract_to

# Product rows, tree and add, a two-cycle per-ray stage from the difference
# and slope (stage 3) to the sum (stage 5). Rays come at least two cycles
# apart, so the operands hold until capture. Proof: formal/row_merge_B.sby.
set multiply_from [get_cells [list "$axis.u_sub.diff_*" "$axis.s3_slope_*"]]
set multiply_to   [get_cells [list "$axis.u_mul.sum_*"]]
set_multicycle_path 2 -setup -from $multiply_from -to $multiply_to
set_multicycle_path 1 -hold  -from $multiply_from -to $multiply_to

# Product round, axis class and exponent terms, a two-cycle per-ray stage from
# the sum and the stage 5 ray fields to the stage 7 registers. Rays come at
# least two cycles apart, so the sources hold until capture. Proof:
# formal/row_merge_C.sby.
set round_from [get_cells [list "$axis.u_mul.sum_*" "$axis.s5_*"]]
set round_to   [get_cells [list "$axis.local_exp*" "$axis.finite*" "$axis.s7_*"]]
set_multicycle_path 2 -setup -from $round_from -to $round_to
set_multicycle_path 1 -hold  -from $round_from -to $round_to

# Conversion to local fixed point, a two-cycle per-ray stage from the stage 7
# shifts and signed values to the stage 9 slab operands. Rays come at least
# two cycles apart, so the sources hold until capture. Proof:
# formal/row_merge_D.sby.
set convert_from [get_cells [list "$axis.s7_x_signed*" "$axis.s7_y_signed*" "$axis.s7_x_shift*" "$axis.s7_y_shift*"]]
set convert_to   [get_cells [list "$axis.x_floor*" "$axis.y_one*" "$axis.y_three*" "$axis.y_inexact*"]]
set_multicycle_path 2 -setup -from $convert_from -to $convert_to
set_multicycle_path 1 -hold  -from $convert_from -to $convert_to

# Window exponent, plane shifts and interval bounds, a two-cycle per-ray stage
# from the stage 7 interval and axis exponents to the window's stage 9
# registers. Rays come at least two cycles apart, so the sources hold until
# capture. Proof: formal/row_merge_E.sby.
set window_from [get_cells [list "$row.u_window.s7_t_*" "$axis.local_exp*" "$axis.finite*" "$row.s7_interval*"]]
set window_to   [get_cells [list "$row.u_window.s9_*" "$row.u_window.dist_base*"]]
set_multicycle_path 2 -setup -from $window_from -to $window_to
set_multicycle_path 1 -hold  -from $window_from -to $window_to

# Rank, nearest distance and packing, a two-cycle per-ray stage from the
# sort's stage 14 registers to the result registers (stage 16). Rays come at
# least two cycles apart, so the sources hold until capture. Proof:
# formal/row_merge_F.sby.
set pack_from [get_cells [list "$row.u_sort.s14_*"]]
set pack_to   [get_cells [list "$row.u_pack.res_*"]]
set_multicycle_path 2 -setup -from $pack_from -to $pack_to
set_multicycle_path 1 -hold  -from $pack_from -to $pack_to

# ============================================================================
# Register port on clk_reg
# ============================================================================

set reg_clock [at_mean_arrival clk_reg]

set reg_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]

set_input_delay  {*}$reg_clock -max $reg_port_delay $reg_inputs
set_input_delay  {*}$reg_clock -min 0.0             $reg_inputs
set_output_delay {*}$reg_clock -max $reg_port_delay $reg_outputs
set_output_delay {*}$reg_clock -min 0.0             $reg_outputs

# ============================================================================
# Scan ports
# ============================================================================

# Chains 0 to 31 are on clk and chain 32 on clk_reg. With scan_en low they
# carry no function, and take the budgets of the other ports of their clock.
set core_scan_in  [get_ports {scan_in[*]}]
set core_scan_out [get_ports {scan_out[*]}]
set reg_scan_in   [get_ports {scan_in[32]}]
set reg_scan_out  [get_ports {scan_out[32]}]
set core_scan_in  [delete_from_list $core_scan_in  $reg_scan_in]
set core_scan_out [delete_from_list $core_scan_out $reg_scan_out]

set_input_delay  {*}$core_clock -max $core_input  $core_scan_in
set_input_delay  {*}$core_clock -min 0.0          $core_scan_in
set_output_delay {*}$core_clock -max $core_output $core_scan_out
set_output_delay {*}$core_clock -min 0.0          $core_scan_out

set_input_delay  {*}$reg_clock -max $reg_port_delay $reg_scan_in
set_input_delay  {*}$reg_clock -min 0.0             $reg_scan_in
set_output_delay {*}$reg_clock -max $reg_port_delay $reg_scan_out
set_output_delay {*}$reg_clock -min 0.0             $reg_scan_out

# ============================================================================
# Resets
# ============================================================================

# rst_n is asynchronous and enters the core through a two-flop synchronizer.
# One core period keeps its wire short enough for the release to land in the
# cycle the specification counts, and no hold check applies to it.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# rst_reg_n is asynchronous and enters the register port through a two-flop
# synchronizer on clk_reg, so it is bounded by one clk_reg period instead.
set_max_delay $reg_period -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# ============================================================================
# Crossings between clk and clk_reg
# ============================================================================

# clk_reg to clk carries the request into its synchronizer and the request
# bundle, which is held stable until the acknowledge returns. The bound of one
# core period keeps the bundle settled before the synchronized request is seen.
set_max_delay $core_period -ignore_clock_latency \
    -from [get_clocks clk_reg] -to [get_clocks clk]
# The two clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]

# clk to clk_reg carries the acknowledge into its synchronizer and the held
# read data into the reg_rdata register. The core's hold register loads only
# in the cycle that raises the acknowledge, never during a core reset, and
# the reg_rdata register loads on the clk_reg edge where the synchronized
# acknowledge rises, two clk_reg cycles after the data settled. One core
# period is a loose bound for both.
set_max_delay $core_period -ignore_clock_latency \
    -from [get_clocks clk] -to [get_clocks clk_reg]
# Asynchronous clocks, as above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
