# ----------------------------------------------------------------------------
# droute.tcl    Detailed route, port buffers and trunk repair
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
set drc_file [file join $pnr_dir route_drc.rpt]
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

repair_trunk_layers $drc_file

# ============================================================================
# Report
# ============================================================================

extract_parasitics -for_timing -ext_model_file $rules_file
puts "detailed route, parasitics extracted:"
slack_figures $corners

save_stage route
