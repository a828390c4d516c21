# ----------------------------------------------------------------------------
# port_drivers.tcl    Timing with no port driver, and input hold
# ----------------------------------------------------------------------------

# The parent models its own drivers into the block's inputs, so the timing
# views and the input hold are judged with no port driver. set_drive cannot
# replace a driving cell once one is set, so the SDC is read from a copy
# without its set_driving_cell lines. The loads and the rest stay as written.
proc sdc_without_drivers {sdc} {
    set handle [open $sdc r]
    set lines [split [read $handle] \n]
    close $handle
    set kept {}
    set dropped 0
    foreach line $lines {
        if {[regexp {^\s*set_driving_cell\s} $line]} {
            if {[string index [string trimright $line] end] eq "\\"} {
                error "$sdc: a set_driving_cell line runs on, so it cannot be dropped alone"
            }
            incr dropped
            continue
        }
        lappend kept $line
    }
    set handle [file tempfile copy bta_no_drivers.sdc]
    puts $handle [join $kept \n]
    close $handle
    puts "port drivers: $dropped set_driving_cell line(s) of $sdc left out"
    return $copy
}

# ============================================================================
# Input hold
# ============================================================================

# Inputs are timed with their minimum input delay lowered by a margin, so
# that a later change of the parasitics leaves them met.
proc lower_input_hold_delays {margin} {
    set core_inputs [get_ports {node_valid node_group* node_tag* node_data*
                                ray_valid ray_slot* ray_data*
                                tmax_valid tmax_slot* tmax_data*
                                res_credit}]
    set reg_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
    set core_scan   [delete_from_list [get_ports {scan_in[*]}] [get_ports {scan_in[32]}]]
    set reg_scan    [get_ports {scan_in[32]}]
    set_input_delay {*}[at_mean_arrival clk]     -min -$margin [concat $core_inputs $core_scan]
    set_input_delay {*}[at_mean_arrival clk_reg] -min -$margin [concat $reg_inputs $reg_scan]
}

proc input_hold_figures {corners} {
    foreach corner $corners {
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

# Registers reached from an input with less hold slack than the target at
# any of the corners.
proc input_hold_endpoints {corners target} {
    set endpoints [dict create]
    foreach corner $corners {
        foreach path [find_timing_paths -path_delay min -corner $corner -from [all_inputs] \
                          -slack_max $target -group_path_count 2000 -endpoint_path_count 1] {
            dict set endpoints [get_full_name [get_property $path endpoint]] 1
        }
    }
    return [dict keys $endpoints]
}

# One buffer in front of each register pin, placed at the register and kept
# from later repairs, which time the inputs with the port driver.
proc insert_input_hold_buffers {endpoints master} {
    set buffers {}
    foreach name $endpoints {
        set pin [get_pins $name]
        set inst [[block] findInst [get_full_name [get_cells -of_objects $pin]]]
        set box [$inst getBBox]
        set location [list [microns [$box xMin]] [microns [$box yMin]]]
        set buffer [insert_buffer -buffer_cell $master -load_pins $pin -location $location \
                        -buffer_name input_hold -net_name input_hold]
        set buffer [[block] findInst [get_full_name $buffer]]
        $buffer setDoNotTouch 1
        lappend buffers $buffer
    }
    return $buffers
}
