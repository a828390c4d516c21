# ----------------------------------------------------------------------------
# handoff.tcl    One hand-off view of the routed bta
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] port_drivers.tcl]

set view     [env_or HANDOFF_VIEW ""]
set out_file [env_or HANDOFF_OUT ""]
if {$view ni {lef netlist lib port_hold}} {
    error "HANDOFF_VIEW must be lef, netlist, lib or port_hold, not '$view'"
}
if {$out_file eq ""} {
    error "HANDOFF_OUT names no file for the $view view"
}
file mkdir [file dirname $out_file]

# ============================================================================
# Abstract
# ============================================================================

# The block's reserved M6 and M7 tracks are left open over the whole die for
# the chip's buses. The abstract blocks each layer in use over the die, so on
# those layers the blockage is cut back to the reserved obstructions and their
# spacing on either side, where the router kept the block's own metal away.
proc open_reserved_tracks {lef_text} {
    set tech [[ord::get_db] getTech]
    set die  [[block] getDieArea]
    set micron [[ord::get_db] getDbuPerMicron]
    set reserved [dict create]
    foreach {name step} [block_property dfm_reserved_tracks] {
        set layer [$tech findLayer $name]
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        set spacing [$layer getSpacing]
        set bands {}
        foreach obstruction [[block] getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] ne $name} {
                continue
            }
            if {$horizontal && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
                lappend bands [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
            } elseif {!$horizontal && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
                lappend bands [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
            }
        }
        if {[llength $bands] == 0} {
            error "no reserved obstruction on $name in the routed database"
        }
        set low  [expr {$horizontal ? [$die yMin] : [$die xMin]}]
        set high [expr {$horizontal ? [$die yMax] : [$die xMax]}]
        set lines {}
        set start $low
        foreach band [lsort -integer -index 0 $bands] {
            lassign $band band_low band_high
            if {$band_low > $start} {
                lappend lines [obstruction_line $horizontal $die $start $band_low $micron]
            }
            set start [expr {max($start, $band_high)}]
        }
        if {$start < $high} {
            lappend lines [obstruction_line $horizontal $die $start $high $micron]
        }
        dict set reserved $name [list [llength $bands] $lines]
    }

    # Each reserved layer must come from the writer as one die-sized blockage.
    set die_rect [format {RECT 0 0 %s %s ;} \
        [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]]
    set result {}
    set in_obs 0
    set layer ""
    set replaced {}
    foreach line [split $lef_text \n] {
        set words [string trim $line]
        if {$words eq "OBS"} {
            set in_obs 1
        } elseif {$in_obs && $words eq "END"} {
            set in_obs 0
            set layer ""
        } elseif {$in_obs && [regexp {^LAYER (\S+) ;$} $words -> name]} {
            set layer $name
            lappend result $line
            if {[dict exists $reserved $layer]} {
                lappend result {*}[lindex [dict get $reserved $layer] 1]
                lappend replaced $layer
            }
            continue
        } elseif {$in_obs && [dict exists $reserved $layer]} {
            if {[regsub -all {\s+} $words " "] ne $die_rect} {
                error "abstract blockage on $layer is not the whole die: $words"
            }
            continue
        }
        lappend result $line
    }
    foreach name [dict keys $reserved] {
        if {$name ni $replaced} {
            error "abstract has no blockage on $name to open"
        }
        puts "abstract: $name open on [lindex [dict get $reserved $name] 0] reserved tracks"
    }
    return [join $result \n]
}

proc obstruction_line {horizontal die low high micron} {
    if {$horizontal} {
        set box [list [$die xMin] $low [$die xMax] $high]
    } else {
        set box [list $low [$die yMin] $high [$die yMax]]
    }
    return "     RECT  [join [lmap value $box {format %.3f [expr {$value / double($micron)}]}] { }] ;"
}

if {$view eq "lef"} {
    read_db [stage_file final odb]
    set handle [file tempfile whole_abstract bta_abstract.lef]
    close $handle
    write_abstract_lef -bloat_occupied_layers $whole_abstract
    set handle [open $whole_abstract r]
    set text [read $handle]
    close $handle
    file delete $whole_abstract
    set handle [open $out_file w]
    puts -nonewline $handle [open_reserved_tracks $text]
    close $handle
}

# ============================================================================
# Netlist
# ============================================================================

# Fill cells carry no devices and no signal pins, and are most of the
# instances, so they are left out of the netlist. Taps stay.
if {$view eq "netlist"} {
    read_db [stage_file final odb]
    set fill_masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[string match FILLER* [$master getName]]} {
                lappend fill_masters [$master getName]
            }
        }
    }
    write_verilog -remove_cells $fill_masters $out_file
}

# ============================================================================
# Port hold
# ============================================================================

# Hold at each input port group with an ideal input transition (no driving
# cell) and the constraints' minimum input delay of zero. A group whose
# worst slack is negative needs that much delay outside the block, after the
# clock edge at the mean arrival that the port budgets count from. Each
# group must have at least one timed path, or the report is not written.
set port_hold_groups {
    node_valid node_group node_tag node_data
    ray_valid ray_slot ray_data
    tmax_valid tmax_slot tmax_data
    res_credit
    reg_req reg_write reg_addr reg_wdata
    scan_in
}

proc write_port_hold {corner out_file} {
    set lines {}
    lappend lines "# Hold slack of each input port group at $corner, ideal input transition,"
    lappend lines "# minimum input delay 0 ps; written by flow/handoff.tcl from the routed database."
    lappend lines [format "%-12s %6s %10s %10s  %s" group ports slack_ps needs_ps worst_path]
    set covered 0
    foreach group $::port_hold_groups {
        set ports [get_ports -quiet $group]
        if {[llength $ports] == 0} {
            error "port group $group matches no port"
        }
        incr covered [llength $ports]
        set paths [find_timing_paths -path_delay min -from $ports -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            error "port group $group has no timed hold path at $corner"
        }
        set path [lindex $paths 0]
        set slack [expr {[get_property $path slack]}]
        set start [get_full_name [get_property $path startpoint]]
        set end   [get_full_name [get_property $path endpoint]]
        set needs [expr {$slack < 0 ? -$slack : 0.0}]
        lappend lines [format "%-12s %6d %10.2f %10.2f  %s -> %s" $group [llength $ports] $slack $needs $start $end]
    }
    # Every other input is a clock, a reset (timed to its synchronizer, hold
    # false by the constraints) or held by case analysis in this mode.
    set others {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        set in_group 0
        foreach group $::port_hold_groups {
            if {$name eq $group || [string match "${group}\\\[*" $name]} {
                set in_group 1
            }
        }
        if {!$in_group} {
            lappend others $name
        }
    }
    set expected {clk clk_reg rst_n rst_reg_n scan_en test_mode}
    if {[lsort $others] ne [lsort $expected]} {
        error "inputs outside the port groups: [lsort $others], not $expected"
    }
    lappend lines "# $covered of [llength [all_inputs]] input ports in the groups; not in them: [lsort $others]"
    set handle [open $out_file w]
    puts $handle [join $lines \n]
    close $handle
    puts [join $lines \n]
}

# One corner a session: with several loaded, the fast view takes the slow
# corner's clock-to-output and hides hold misses at the top. The port hold
# report is timed the same way as the view.
if {$view in {lib port_hold}} {
    set corner [env_or HANDOFF_CORNER ""]
    if {![dict exists $corner_kit $corner]} {
        error "HANDOFF_CORNER must be one of [dict keys $corner_kit], not '$corner'"
    }
    set sdc_copy [sdc_without_drivers $sdc_file]
    set sdc_file $sdc_copy
    open_corners [stage_file final odb] [list $corner] 1
    file delete $sdc_copy

    # Extraction reaches the timer only through a SPEF, so one is written and
    # read back.
    extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
    set handle [file tempfile spef_copy bta_handoff.spef]
    close $handle
    write_spef $spef_copy
    read_spef $spef_copy
    file delete $spef_copy

    if {$view eq "lib"} {
        write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design $out_file
    } else {
        write_port_hold $corner $out_file
    }

    puts "slack at $corner on the routed parasitics, port driver left out:"
    report_worst_slack -max -digits 2
    report_worst_slack -min -digits 2
}

puts "wrote $view view [file normalize $out_file], [file size $out_file] bytes"
