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
