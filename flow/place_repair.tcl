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

# The repairs add and resize cells, so the rules are applied again before
# the cells are legalized.
connect_supplies
apply_dfm_rules
detailed_placement
check_placement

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
