# ----------------------------------------------------------------------------
# bta_shift.sdc    Scan shift mode constraints for bta
# ----------------------------------------------------------------------------

# Times in ps, loads in fF. The scan ports get a quarter of the shift period
# each way.
set shift_period    10000.0
set core_input      310.0
set core_output     280.0
set reg_port_delay  2500.0
set scan_delay      2500.0

# ============================================================================
# Clocks
# ============================================================================

# Both clocks shift at 100 MHz.
create_clock -name clk     -period $shift_period [get_ports clk]
create_clock -name clk_reg -period $shift_period [get_ports clk_reg]

set_clock_uncertainty -setup 20.0 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]

# ============================================================================
# Test controls
# ============================================================================

# Shift mode holds test_mode and scan_en high. The flops then load their scan
# inputs, the clock gates are open and the port resets bypass the synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
# Scan chains
# ============================================================================

# Chains 0 to 31 shift on clk and chain 32 on clk_reg.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set reg_clock  [at_mean_arrival clk_reg]

set core_scan_in  [get_ports {scan_in[*]}]
set core_scan_out [get_ports {scan_out[*]}]
set reg_scan_in   [get_ports {scan_in[32]}]
set reg_scan_out  [get_ports {scan_out[32]}]
set core_scan_in  [delete_from_list $core_scan_in  $reg_scan_in]
set core_scan_out [delete_from_list $core_scan_out $reg_scan_out]

set_input_delay  {*}$core_clock -max $scan_delay $core_scan_in
set_input_delay  {*}$core_clock -min 0.0         $core_scan_in
set_output_delay {*}$core_clock -max $scan_delay $core_scan_out
set_output_delay {*}$core_clock -min 0.0         $core_scan_out

set_input_delay  {*}$reg_clock -max $scan_delay $reg_scan_in
set_input_delay  {*}$reg_clock -min 0.0         $reg_scan_in
set_output_delay {*}$reg_clock -max $scan_delay $reg_scan_out
set_output_delay {*}$reg_clock -min 0.0         $reg_scan_out

# ============================================================================
# Core ports on clk
# ============================================================================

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
# Register port on clk_reg
# ============================================================================

set reg_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]

set_input_delay  {*}$reg_clock -max $reg_port_delay $reg_inputs
set_input_delay  {*}$reg_clock -min 0.0             $reg_inputs
set_output_delay {*}$reg_clock -max $reg_port_delay $reg_outputs
set_output_delay {*}$reg_clock -min 0.0             $reg_outputs

# ============================================================================
# Resets
# ============================================================================

# In test mode rst_n and rst_reg_n reach the flops directly through the reset
# wrappers. They are held inactive while the chains shift, so they keep an
# asynchronous bound of one shift period and no hold check.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# Same reason as rst_n, for the register port domain.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# ============================================================================
# Crossings between clk and clk_reg
# ============================================================================

# No chain crosses between the two clocks. The functional crossings (request,
# acknowledge and read data with their synchronizers) stay asynchronous in
# shift, with a bound of one shift period.
set_max_delay $shift_period -ignore_clock_latency \
    -from [get_clocks clk_reg] -to [get_clocks clk]
# No hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
# Same reason, from clk to clk_reg.
set_max_delay $shift_period -ignore_clock_latency \
    -from [get_clocks clk] -to [get_clocks clk_reg]
# No hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
