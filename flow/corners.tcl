# ----------------------------------------------------------------------------
# corners.tcl    Timing corners and reports of the later stages
# ----------------------------------------------------------------------------

# ============================================================================
# Corners
# ============================================================================

# Kit corner of each timing corner, as the Liberty file names carry it.
set corner_kit {ss SS tt TT ff FF}

proc corner_liberty {flavour corner} {
    set vt   [dict get $::vt_flavours $flavour]
    set kit  [dict get $::corner_kit $corner]
    set files {}
    foreach group {AO INVBUF OA SIMPLE} {
        set found [lsort [glob -nocomplain [file join $::lib_dir asap7sc7p5t_${group}_${vt}_${kit}_nldm_2*.lib.gz]]]
        if {$found eq ""} {
            error "no $kit Liberty for $group $vt in $::lib_dir"
        }
        lappend files [lindex $found 0]
    }
    lappend files [file join $::lib_dir asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib]
    return $files
}

# The macros have one typical view, which serves every corner. The
# constraints give them a 10% derate for it.
proc open_corners {path corners {tree_built 0}} {
    set ::clock_tree_built $tree_built
    define_corners {*}$corners
    read_db $path
    lassign [used_libraries] flavours macros
    foreach corner $corners {
        foreach flavour $flavours {
            foreach file [corner_liberty $flavour $corner] {
                read_liberty -corner $corner $file
            }
        }
        foreach master $macros {
            read_liberty -corner $corner [macro_liberty $master]
        }
    }
    read_sdc $::sdc_file
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    source [file join $::platform_dir setRC.tcl]
}

proc open_stage_corners {stage corners {tree_built 1}} {
    open_corners [stage_file $stage odb] $corners $tree_built
    apply_dont_use
    apply_dfm_rules
}

# With several corners loaded a master has one library cell per corner, so
# the clock-cell test of the earlier stages is replaced by one that judges
# the first of them.
proc is_clock_cell {master_name} {
    set cell [lindex [get_lib_cells -quiet */$master_name] 0]
    if {$cell eq ""} {
        return 0
    }
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        return 1
    }
    return [string match ICG* $master_name]
}

# Once the tree stands, the constraints are read again so that the port
# budgets count from the mean clock arrival at the registers.
proc read_constraints_built {} {
    set ::clock_tree_built 1
    read_sdc $::sdc_file
    set_propagated_clock [all_clocks]
}

# The platform estimates clock wire at the average of all layers. Trunks
# run on M5, so the tree is built and timed with M5 values.
proc clock_wire_on_m5 {} {
    set_wire_rc -clock -layer M5
}

# ============================================================================
# Threshold flavours
# ============================================================================

# SLVT is held to 35% of the cells, as at placement: once that share is
# reached, the repairs are kept to the other flavours.
proc limit_slvt {} {
    set cells 0
    set count 0
    foreach inst [[block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [string match FILLER* $master]} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL $master]} {
            incr count
        }
    }
    set share [expr {double($count) / $cells}]
    puts [format "SLVT share before repair %.1f%%" [expr {100 * $share}]]
    if {$share >= 0.35} {
        set_dont_use *_ASAP7_75t_SL
    }
}

# ============================================================================
# Clock arrivals
# ============================================================================

# Latency of the rising clock edge at a pin at one corner, midway between
# early and late; empty where the edge does not arrive upright.
proc rise_latency {clock pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    set head "([get_name $clock] ^) r "
    set at [string first $head $text]
    if {$at < 0} {
        return ""
    }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Register clock pins of a clock, macros and clock gates left out.
proc register_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $master] || [[[ord::get_db] findMaster $master] isBlock]} {
            continue
        }
        lappend sinks $pin
    }
    return $sinks
}

# Mean, least and greatest latency over every step-th register of a clock.
proc sampled_latency {clock corner {step 1}} {
    set values {}
    set index 0
    foreach pin [register_sinks $clock] {
        if {$index % $step == 0} {
            set value [rise_latency $clock $pin $corner]
            if {$value ne ""} {
                lappend values $value
            }
        }
        incr index
    }
    if {[llength $values] == 0} {
        error "no register of $clock has a rising clock arrival at $corner"
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

# ============================================================================
# Stage figures
# ============================================================================

# The make include names the router's report of nets whose wire misses its
# layer range.
proc trunk_layer_misses {} {
    set command [env_or PNR_NET_LAYERS_MISSES ""]
    if {$command eq ""} {
        error "PNR_NET_LAYERS_MISSES names no report of nets off their layers"
    }
    {*}$command
}

proc cell_figures {} {
    set cells 0
    set area 0.0
    set flavours [dict create]
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
            continue
        }
        if {[string match FILLER* [$master getName]]} {
            continue
        }
        incr cells
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
            dict incr flavours $flavour
        }
    }
    puts [format "cells: %d, area %.1f um2 (fill left out)" $cells $area]
    dict for {flavour count} $flavours {
        puts [format "  %-3s %7d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
    }
}

proc slack_figures {corners} {
    foreach corner $corners {
        foreach {side label} {max setup min hold} {
            puts "$label at $corner, worst end of each group:"
            report_checks -path_delay $side -scenes $corner -group_path_count 1 -format end
        }
    }
    puts "setup and hold over the corners:"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
}

# ============================================================================
# Trunk layer repair
# ============================================================================

# The router can reach a clock buffer's input over a long M4 run when no M5
# track lies over the pin, which breaks the trunk rule. Such a buffer is
# moved to the far end of the run and legalized, and its nets are routed
# again. A short jog far from any pin, as an ECO's reroute left on an SRAM
# feed in run r09, is first routed again as it stands. If the jog comes
# back, the nearest load is moved to the jog's far end, so that its pin
# lies under the other M5 run. In run r10 such a jog sat in the node
# queue's crowded pin channel, and neither a reroute on the old guides nor
# a move to its far end took it away; a move of 1 um did. In the first
# spare-cell run a jog of 0.17 um on a root net sat beside an SRAM's corner,
# 11 um from the nearest pin, and came back after a reroute and moves of
# 1 um of one buffer; moving the buffers at both ends of the run 4 um away
# from the SRAM cleared it. A jog that is still there after the move to its
# far end therefore moves the cells at both ends of its run together, 4 um
# one way, then the other, then 8 um. A round takes one jog of each net, and
# new global routes for the nets it touches. The allowance is the DFM script's (0.5 um within
# 0.2 um of a pin).
proc trunk_misses {} {
    set misses {}
    set shape  [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    set layers [block_property dfm_trunk_layers]
    foreach net [trunk_nets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || $wire eq ""} {
            continue
        }
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia] || [[$shape getTechLayer] getName] in $layers} {
                continue
            }
            if {[$shape getLength] <= [dbu 0.5] && [near_pin $net $shape [dbu 0.2]]} {
                continue
            }
            lappend misses [list $net [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $misses
}

proc near_pin {net shape reach} {
    foreach iterm [$net getITerms] {
        set pin [$iterm getBBox]
        if {[$shape xMin] <= [$pin xMax] + $reach && [$shape xMax] >= [$pin xMin] - $reach &&
            [$shape yMin] <= [$pin yMax] + $reach && [$shape yMax] >= [$pin yMin] - $reach} {
            return 1
        }
    }
    return 0
}

# The cells whose pins end the run on either side of a jog: the nearest
# pin of the net beyond each end, across the jog's direction.
proc run_ends {net x_low y_low x_high y_high} {
    set across [expr {($x_high - $x_low) >= ($y_high - $y_low) ? 1 : 0}]
    set centre [expr {$across ? ($y_low + $y_high) / 2 : ($x_low + $x_high) / 2}]
    set ends {}
    foreach side {-1 1} {
        set best ""
        set found ""
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] ok pin_x pin_y
            set offset [expr {($across ? $pin_y : $pin_x) - $centre}]
            if {$offset * $side <= 0} {
                continue
            }
            set distance [expr {abs($pin_x - ($x_low + $x_high) / 2) + abs($pin_y - ($y_low + $y_high) / 2)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set found [$iterm getInst]
            }
        }
        if {$found ne ""} {
            lappend ends $found
        }
    }
    return $ends
}

proc repair_trunk_layers {drc_file} {
    set tried [dict create]
    set attempts [dict create]
    set run_moves {4.0 -4.0 8.0}
    for {set round 1} {$round <= 5} {incr round} {
        set misses [trunk_misses]
        puts "trunk layer repair, round $round: [llength $misses] segments off the trunk layers"
        if {[llength $misses] == 0} {
            break
        }
        set rerouted {}
        set handled [dict create]
        global_route -start_incremental
        foreach miss $misses {
            lassign $miss net x_low y_low x_high y_high
            if {[dict exists $handled [$net getName]]} {
                continue
            }
            dict set handled [$net getName] 1
            set centre_x [expr {($x_low + $x_high) / 2}]
            set centre_y [expr {($y_low + $y_high) / 2}]
            set nearest ""
            set best ""
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                lassign [$iterm getAvgXY] found pin_x pin_y
                set distance [expr {min(abs($pin_x - $x_low), abs($pin_x - $x_high)) + abs($pin_y - $centre_y)}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set nearest $iterm
                }
            }
            if {$nearest eq "" || ($best > [dbu 1.0] && ![dict exists $tried [$net getName]])} {
                dict set tried [$net getName] 1
                lappend rerouted $net
                puts "  [$net getName]: routed again"
                continue
            }
            set moves {}
            lassign [$nearest getAvgXY] found pin_x pin_y
            set far_x [expr {abs($pin_x - $x_low) > abs($pin_x - $x_high) ? $x_low : $x_high}]
            dict incr attempts [$net getName]
            set attempt [dict get $attempts [$net getName]]
            if {$best <= [dbu 1.0] || $attempt == 1} {
                lappend moves [$nearest getInst] [expr {$far_x - $pin_x}]
            } elseif {$attempt - 2 < [llength $run_moves]} {
                set shift [dbu [lindex $run_moves [expr {$attempt - 2}]]]
                foreach inst [run_ends $net $x_low $y_low $x_high $y_high] {
                    lappend moves $inst $shift
                }
            }
            foreach {inst shift} $moves {
                lassign [$inst getLocation] inst_x inst_y
                $inst setLocation [expr {$inst_x + $shift}] $inst_y
                puts "  [$net getName]: [$inst getName] moved [format %.3f [microns $shift]] um"
                foreach iterm [$inst getITerms] {
                    set other [$iterm getNet]
                    if {$other ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
                        lappend rerouted $other
                    }
                }
            }
        }
        detailed_placement
        check_placement
        foreach net [lsort -unique $rerouted] {
            if {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route \
            -output_drc        $drc_file \
            -droute_time_limit 1200 \
            -verbose           1
    }
}
