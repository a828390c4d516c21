# ----------------------------------------------------------------------------
# droute.tcl    Detailed route, fill, checks and final views
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

set corners {ss ff}
open_stage_corners groute $corners
set rules_file [file join $platform_dir rcx_patterns.rules]
set_extraction_rules_file $rules_file

# ============================================================================
# Detailed route
# ============================================================================

# A route that has not closed after 40 minutes is stopped with its
# violations left, so that the stage ends and reports them.
set drc_file [file join $pnr_dir final_drc.rpt]
detailed_route \
    -output_drc        $drc_file \
    -droute_time_limit 2400 \
    -verbose           1

# ============================================================================
# Output port buffers
# ============================================================================

# Every output port must be driven by a buffer of its own. The clock tree
# stage joins each scan output to the new last flop of its chain, which can
# leave the port on a net that also feeds logic. Such a port gets a buffer
# beside its pin.
proc unbuffered_outputs {} {
    set ports {}
    foreach bterm [[block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$driver eq ""} {
            continue
        }
        set cell [lindex [get_lib_cells -quiet */[[[$driver getInst] getMaster] getName]] 0]
        if {$loads > 0 || $cell eq "" || ![get_property $cell is_buffer]} {
            lappend ports $bterm
        }
    }
    return $ports
}

set port_buffer [[ord::get_db] findMaster BUFx3_ASAP7_75t_L]
set unbuffered  [unbuffered_outputs]
puts "output ports without a buffer of their own: [llength $unbuffered]"
if {[llength $unbuffered] > 0} {
    global_route -start_incremental
    set core [[block] getCoreArea]
    foreach bterm $unbuffered {
        set name   [$bterm getName]
        set net    [$bterm getNet]
        set pin    [[lindex [$bterm getBPins] 0] getBBox]
        set x      [expr {max([$core xMin], min([$core xMax] - [$port_buffer getWidth], [$pin xMin]))}]
        set y      [expr {[$pin yMin] > [$core yMax] / 2 ? [$core yMax] - [$port_buffer getHeight] : [$core yMin]}]
        set base   [regsub -all {[^A-Za-z0-9_]} $name _]
        set buffer [odb::dbInst_create [block] $port_buffer ${base}_port_buffer]
        set output [odb::dbNet_create [block] ${base}_port]
        $bterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $bterm connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        if {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "  $name: buffer [$buffer getName]"
    }
    connect_supplies
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route \
        -output_drc        $drc_file \
        -droute_time_limit 1200 \
        -verbose           1
}
if {[llength [unbuffered_outputs]] > 0} {
    error "output ports still without a buffer: [lmap bterm [unbuffered_outputs] {$bterm getName}]"
}

# ============================================================================
# Trunk layer repair
# ============================================================================

# The router can reach a clock buffer's input over a long M4 run when no M5
# track lies over the pin, which breaks the trunk rule. Such a buffer is
# moved to the far end of the run and legalized, and its nets are routed
# again. The allowance is the DFM script's (0.5 um within 0.2 um of a pin).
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
            if {[$shape getLength] <= [dbu 0.5]} {
                continue
            }
            lappend misses [list $net [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $misses
}

for {set round 1} {$round <= 3} {incr round} {
    set misses [trunk_misses]
    puts "trunk layer repair, round $round: [llength $misses] long segments off the trunk layers"
    if {[llength $misses] == 0} {
        break
    }
    set rerouted {}
    foreach miss $misses {
        lassign $miss net x_low y_low x_high y_high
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
        if {$nearest eq ""} {
            continue
        }
        set inst [$nearest getInst]
        lassign [$nearest getAvgXY] found pin_x pin_y
        set far_x [expr {abs($pin_x - $x_low) > abs($pin_x - $x_high) ? $x_low : $x_high}]
        lassign [$inst getLocation] inst_x inst_y
        $inst setLocation [expr {$inst_x + $far_x - $pin_x}] $inst_y
        puts "  [$net getName]: [$inst getName] moved [format %.3f [microns [expr {$far_x - $pin_x}]]] um"
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
                lappend rerouted $other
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
    detailed_route \
        -output_drc        $drc_file \
        -droute_time_limit 1200 \
        -verbose           1
}

# ============================================================================
# Fill
# ============================================================================

# Each threshold flavour has its own implant, so each needs its own fillers.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
connect_supplies
check_placement

# ============================================================================
# Checks
# ============================================================================

# The router's own check, run afresh on the filled layout, counts every
# marker, those among cells and supplies too.
drt::check_drc -output_file $drc_file
set handle [open $drc_file r]
set route_violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
set wiring_faults    [check_wiring]
set antenna_faults   [check_antennas -report_file [file join $pnr_dir final_antenna.rpt]]
puts "router violations after fill: $route_violations"
puts "wiring faults: $wiring_faults"
puts "antenna violations: $antenna_faults"
if {$route_violations > 0 || $wiring_faults > 0 || $antenna_faults > 0} {
    error "routed layout not clean: $route_violations router violations ($drc_file),\
        $wiring_faults wiring faults, $antenna_faults antenna violations"
}

# ============================================================================
# Final views
# ============================================================================

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
save_stage final
write_verilog [file join $pnr_dir final.v]

# ============================================================================
# Report
# ============================================================================

extract_parasitics -ext_model_file $rules_file
write_spef [file join $pnr_dir final.spef]
read_spef [file join $pnr_dir final.spef]

proc final_report {} {
    global corners route_violations wiring_faults antenna_faults
    puts "routed design at ss and ff, parasitics extracted"
    cell_figures
    puts "router violations $route_violations, wiring faults $wiring_faults, antenna violations $antenna_faults"
    slack_figures $corners
    trunk_layer_misses
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1
}

tee -file [file join $pnr_dir $design.final_timing.rpt] final_report
