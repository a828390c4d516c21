# ----------------------------------------------------------------------------
# input_hold_route.tcl    Input hold with no port driver, on the routing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] port_drivers.tcl]

# The placement estimate read the input paths up to 7 ps slower than the
# routed extraction in the first spare-cell run, so input hold with no port
# driver is judged again on the routed wires, and each failing input
# register gets one more buffer a round, routed at once. The ECO stage's
# clock trims and routed repair come after and took 2.1 ps from ray_data at
# SS in the second run, so 4 ps are kept.
set corners {ss tt ff}
set driven_sdc $sdc_file
set sdc_file [sdc_without_drivers $driven_sdc]
open_stage_corners route $corners
file delete $sdc_file
set sdc_file $driven_sdc
set rules_file [file join $platform_dir rcx_patterns.rules]
set_extraction_rules_file $rules_file

set input_margin 2.0
set hold_target  2.0
set hold_buffer  BUFx2_ASAP7_75t_L
set hold_rounds  4
lower_input_hold_delays $input_margin

extract_parasitics -for_timing -ext_model_file $rules_file
puts "input hold on the routed wires, no port driver, $input_margin ps margin:"
input_hold_figures $corners

# ============================================================================
# Repair
# ============================================================================

set drc_file [file join $pnr_dir input_hold_drc.rpt]
set hold_buffers {}
for {set round 1} {$round <= $hold_rounds} {incr round} {
    set endpoints [input_hold_endpoints $corners $hold_target]
    if {[llength $endpoints] == 0} {
        break
    }
    set locations [dict create]
    foreach inst [[block] getInsts] {
        dict set locations [$inst getName] [$inst getLocation]
    }
    # Only the new buffers are legalized: every placed cell is locked around
    # the legalization, so that no routed net, the clock trunks above all,
    # is disturbed.
    global_route -start_incremental
    set locked {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set added [insert_input_hold_buffers $endpoints $hold_buffer]
    lappend hold_buffers {*}$added
    connect_supplies
    apply_dfm_rules
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    set touched $added
    foreach inst [[block] getInsts] {
        if {[dict exists $locations [$inst getName]] &&
            [dict get $locations [$inst getName]] ne [$inst getLocation]} {
            lappend touched $inst
        }
    }
    set rerouted [dict create]
    foreach inst $touched {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $rerouted [$net getName]]} {
                dict set rerouted [$net getName] 1
                if {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
    }
    global_route -end_incremental
    detailed_route \
        -output_drc        $drc_file \
        -droute_time_limit 1200 \
        -verbose           1
    extract_parasitics -for_timing -ext_model_file $rules_file
    puts "input hold round $round: [llength $endpoints] endpoints under $hold_target ps,\
[llength $touched] cells placed or moved, [dict size $rerouted] nets routed again"
    input_hold_figures $corners
}
if {[llength [input_hold_endpoints $corners $hold_target]] > 0} {
    error "input hold not met on the routed wires after $hold_rounds rounds"
}
puts "input hold buffers on the routed wires: [llength $hold_buffers]"

repair_trunk_layers $drc_file

save_stage input_hold_route
