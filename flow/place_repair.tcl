# ----------------------------------------------------------------------------
# place_repair.tcl    Design and setup repair of the placed netlist
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_stage scan_stitch

# ============================================================================
# Repair
# ============================================================================

# SLVT is held to 35% of the cells: once synthesis has used that share, the
# repairs are kept to the other flavours.
proc flavour_share {flavour} {
    set cells 0
    set count 0
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_$flavour [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return [expr {double($count) / $cells}]
}
set slvt_limit 0.35
set slvt_share [flavour_share SL]
puts [format "SLVT share before repair %.1f%%" [expr {100 * $slvt_share}]]
if {$slvt_share >= $slvt_limit} {
    set_dont_use *_ASAP7_75t_SL
}

# Clock gates on port transfers
# A gate whose enable comes from an input port is clocked a whole gated
# branch ahead of its registers, and the port's budget leaves its enable
# little time. Such gates take the LVT cell, whose enable setup at SS is
# 40 to 60 ps against 57 to 85 ps for the RVT cell of the wrapper.
set port_gates 0
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(ICG\w+)_ASAP7_75t_R$} $master -> base]} {
        continue
    }
    set enable [get_pins [$inst getName]/ENA]
    set from_port 0
    foreach start [get_fanin -to $enable -startpoints_only] {
        if {[get_property $start is_port]} {
            set from_port 1
            break
        }
    }
    if {!$from_port} {
        continue
    }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
    if {$twin eq "NULL"} {
        error "no LVT twin of $master"
    }
    $inst swapMaster $twin
    puts "clock gate [$inst getName] takes ${base}_ASAP7_75t_L, its enable comes from a port"
    incr port_gates
}
if {$port_gates == 0} {
    error "no clock gate has an enable from a port"
}

# Port buffers
# Every switching port gets a buffer of its own, so that the port sees one
# known load and the logic one known driver. Clock ports and the ports held
# constant by case analysis are left out.
buffer_ports -inputs -outputs

# Repair would take a port buffer out again where that gains time, which
# left ray_valid driving logic directly in run r10. Each port's own buffer
# is kept from every later repair.
proc port_buffers {} {
    set buffers {}
    foreach bterm [[block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} {
            continue
        }
        set inst [[lindex $iterms 0] getInst]
        set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
        if {$cell ne "" && [get_property $cell is_buffer]} {
            lappend buffers $inst
        }
    }
    return $buffers
}
set kept_buffers [port_buffers]
foreach inst $kept_buffers {
    $inst setDoNotTouch 1
}
puts "port buffers kept from repair: [llength $kept_buffers]"

# Design and setup repair
estimate_parasitics -placement
repair_design
repair_timing -setup

# ============================================================================
# scan_en tree
# ============================================================================

# The functional constraints hold scan_en at 0, and the router then times
# the tree's nets as constants: it read no slew on them from the placement
# estimate, and 161.9 ps on its extraction of release 2.0 at the pin where
# the sign-off command read 290.0 ps. With scan_en released, as in shift,
# it read 284.5 ps there. The tree is therefore timed released, and the
# buffer that drives a net whose worst slew breaks the target is mended one
# step a round. On release 2.0 the command's extraction read the tree's
# pins at up to 1.196 times the placement estimate, so the target is 320 ps
# over a margin of 1.20.
set slew_limit      320.0
set estimate_margin 1.20
set scan_en_sizes   {BUFx4 BUFx6f BUFx8 BUFx12 BUFx16f}

# Nets of the tree, from the port through its buffers and any that repair
# put in.
proc scan_en_nets {} {
    set nets {}
    set queue [list [[block] findNet scan_en]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return $nets
}

proc worst_slew {net} {
    set worst 0.0
    set worst_pin ""
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            set pin [sta::db_to_sta_pin $iterm]
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
    }
    return [list $worst $worst_pin]
}

# A net whose far loads are slow while its driver's own output is not is
# limited by its wire, which a larger driver does not mend. Its farther half
# of loads, by distance from the driver, then gets a buffer of its own at
# their centre. On the first 3.0 layout one top net of 16 loads spread over
# 110 um read 164.6 ps at its driver and 352.6 ps at its farthest load.
proc sized_enough {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
            return [expr {$slew * $::estimate_margin <= $::slew_limit}]
        }
    }
    return 0
}

proc split_scan_en_net {net driver_x driver_y} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm]
        }
    }
    set loads [lsort -real -decreasing -index 0 $loads]
    set far   [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / [llength $far]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / [llength $far]}]
    set pins [lmap load $far {sta::db_to_sta_pin [lindex $load 3]}]
    set held {}
    foreach load $far {
        set inst [[lindex $load 3] getInst]
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend held $inst
        }
    }
    set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pins \
        -location [list [microns $x] [microns $y]] -buffer_name scan_en_split -net_name scan_en_split]
    [[block] findInst [get_full_name $buffer]] setDoNotTouch 1
    foreach inst $held {
        $inst setDoNotTouch 1
    }
}

# Mends each tree net over the target by one step. Its driver moves to the
# centre of its loads when it stands more than 10 um off it, as it does once
# the clock gates among its loads have moved, and is sized up otherwise. A
# driver moves once only: where the centre lies over a macro, legalization
# puts it back, and the next round must size it or split its net instead.
# Returns how many drivers were changed.
set scan_en_moved [dict create]

proc mend_scan_en_tree {} {
    set changed 0
    foreach net [scan_en_nets] {
        if {[lindex [worst_slew $net] 0] * $::estimate_margin <= $::slew_limit} {
            continue
        }
        set driver ""
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            } else {
                lassign [$iterm getAvgXY] found x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {$driver eq "" || [llength $xs] == 0 ||
            ![regexp {^(\w+?)(_ASAP7_75t_[A-Z]+)$} [[$driver getMaster] getName] -> base suffix]} {
            continue
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
        set step [lsearch -exact $::scan_en_sizes $base]
        set kept [$driver isDoNotTouch]
        $driver setDoNotTouch 0
        if {abs($x - $driver_x) + abs($y - $driver_y) > [dbu 10.0] && ![dict exists $::scan_en_moved [$driver getName]]} {
            dict set ::scan_en_moved [$driver getName] 1
            $driver setLocation [expr {$x - [[$driver getMaster] getWidth] / 2}] \
                [expr {$y - [[$driver getMaster] getHeight] / 2}]
            incr changed
        } elseif {[llength $xs] >= 4 && [sized_enough $net]} {
            split_scan_en_net $net $driver_x $driver_y
            incr changed
        } elseif {$step >= 0 && $step < [llength $::scan_en_sizes] - 1} {
            $driver swapMaster [[ord::get_db] findMaster [lindex $::scan_en_sizes [expr {$step + 1}]]$suffix]
            incr changed
        }
        $driver setDoNotTouch $kept
    }
    return $changed
}

# Legalization can move a mended driver far enough to undo its mend, so the
# tree is mended and the cells legalized again until the tree holds on the
# legal placement.
proc scan_en_over {} {
    set worst 0.0
    set worst_pin ""
    set over 0
    set nets [scan_en_nets]
    foreach net $nets {
        lassign [worst_slew $net] slew pin
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $pin
        }
        if {$slew * $::estimate_margin > $::slew_limit} {
            incr over
        }
    }
    return [list $over $worst $worst_pin [llength $nets]]
}

unset_case_analysis [get_ports scan_en]
set mended 0
for {set pass 0} {$pass < 4} {incr pass} {
    for {set round 0} {$round < 8} {incr round} {
        estimate_parasitics -placement
        set changed [mend_scan_en_tree]
        if {$changed == 0} {
            break
        }
        incr mended $changed
    }

    # The repairs add and resize cells, so the rules are applied again before
    # the cells are legalized.
    connect_supplies
    apply_dfm_rules
    detailed_placement
    check_placement
    estimate_parasitics -placement
    lassign [scan_en_over] over worst worst_pin count
    if {$over == 0} {
        break
    }
}
puts [format "scan_en tree at SS, released, legal: %d drivers moved or sized, worst slew %.1f ps at %s, %d of %d nets over %.1f ps" \
    $mended $worst $worst_pin $over $count [expr {$slew_limit / $estimate_margin}]]
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Report
# ============================================================================

proc placed_report {} {
    puts "setup at SS 0.63 V 100 C, func mode, parasitics estimated from placement"
    report_worst_slack -max
    report_tns
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1

    set cells 0
    set flavours [dict create]
    foreach inst [[block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        incr cells
        if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
            dict incr flavours $flavour
        }
    }
    puts "placed cells: $cells"
    dict for {flavour count} $flavours {
        puts [format "  %-3s %7d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
    }
}

estimate_parasitics -placement
tee -file [file join $pnr_dir $design.place_timing.rpt] placed_report

save_stage place
write_verilog [file join $pnr_dir place.v]
