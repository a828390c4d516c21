# ----------------------------------------------------------------------------
# input_hold.tcl    Hold at the input ports with no port driver
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] port_drivers.tcl]

# The parent may drive an input straight from its register with no buffer,
# so hold at the inputs is met here with an ideal input transition and the
# specification's minimum input delay of zero. Only the input paths change
# against the tree stage, which repaired every other path to the same margin.
set corners {ss ff}
set driven_sdc $sdc_file
set sdc_file [sdc_without_drivers $driven_sdc]
open_stage_corners cts $corners
file delete $sdc_file
set sdc_file $driven_sdc
clock_wire_on_m5

# ============================================================================
# Routing margin
# ============================================================================

# Later repairs time the inputs with the port driver and leave them alone,
# and routing can take a few ps from a hold margin (3.6 ps in the first
# routed run), so the inputs get 2 ps more than the other paths.
set input_margin 2.0
set core_inputs [get_ports {node_valid node_group* node_tag* node_data*
                            ray_valid ray_slot* ray_data*
                            tmax_valid tmax_slot* tmax_data*
                            res_credit}]
set reg_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set core_scan   [delete_from_list [get_ports {scan_in[*]}] [get_ports {scan_in[32]}]]
set reg_scan    [get_ports {scan_in[32]}]
set_input_delay {*}[at_mean_arrival clk]     -min -$input_margin [concat $core_inputs $core_scan]
set_input_delay {*}[at_mean_arrival clk_reg] -min -$input_margin [concat $reg_inputs $reg_scan]

# ============================================================================
# Repair
# ============================================================================

proc input_hold_figures {} {
    foreach corner $::corners {
        set paths [find_timing_paths -path_delay min -corner $corner -from [all_inputs] \
            -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            error "no timed hold path from an input at $corner"
        }
        set path [lindex $paths 0]
        puts [format "  %s: worst input hold %.2f ps, %s -> %s" $corner [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

estimate_parasitics -placement
puts "input hold before repair, no port driver, $input_margin ps margin:"
input_hold_figures

# The stock hold repair spent over 600 buffers and 360 resizes on 27
# failing input paths, and disturbed others, so each failing path instead gets
# one buffer a round in front of its register, at the register, until every
# input path has the target slack at both corners. The buffers are kept from
# later repairs, which time the inputs with the port driver.
set hold_target   3.0
set hold_buffer   BUFx2_ASAP7_75t_L
set hold_rounds   8
set hold_buffers  {}
for {set round 1} {$round <= $hold_rounds} {incr round} {
    set endpoints [dict create]
    foreach corner $corners {
        foreach path [find_timing_paths -path_delay min -corner $corner -from [all_inputs] \
                          -slack_max $hold_target -group_path_count 2000 -endpoint_path_count 1] {
            dict set endpoints [get_full_name [get_property $path endpoint]] 1
        }
    }
    if {[dict size $endpoints] == 0} {
        break
    }
    foreach name [dict keys $endpoints] {
        set pin [get_pins $name]
        set inst [[block] findInst [get_full_name [get_cells -of_objects $pin]]]
        set box [$inst getBBox]
        set location [list [microns [$box xMin]] [microns [$box yMin]]]
        set buffer [insert_buffer -buffer_cell $hold_buffer -load_pins $pin -location $location \
                        -buffer_name input_hold -net_name input_hold]
        lappend hold_buffers [get_full_name $buffer]
    }
    puts "input hold round $round: [dict size $endpoints] endpoints under $hold_target ps, one buffer each"
    estimate_parasitics -placement
}
if {$round > $hold_rounds} {
    error "input hold not met after $hold_rounds rounds"
}
foreach name $hold_buffers {
    [[block] findInst $name] setDoNotTouch 1
}
puts "input hold buffers: [llength $hold_buffers]"

connect_supplies
apply_dfm_rules
detailed_placement
check_placement

estimate_parasitics -placement
puts "input hold after repair:"
input_hold_figures
report_worst_slack -max
report_worst_slack -min

save_stage input_hold
