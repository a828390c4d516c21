# ----------------------------------------------------------------------------
# arrangement_report.tcl    Read-cycle slack, load fan-out and crowding
# ----------------------------------------------------------------------------
# Run by make arrangement-report on the placed database (REPORT_DB=FILE.odb
# selects another). Reports only; the figures compare macro arrangements.

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

set layout [env_or REPORT_DB [stage_file place odb]]
open_corners $layout {ss} 0
estimate_parasitics -placement
puts "layout $layout, setup at SS, parasitics estimated from placement"

# ============================================================================
# Read cycle by bank and field
# ============================================================================

# Paths start at the macro's clock pin, pass the bank mux and end at the
# row's ray register.
set slack [dict create]
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    lassign [bank_and_field [$inst getName]] bank field
    set paths [find_timing_paths -from [get_pins [$inst getName]/clk] -path_delay max \
        -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        error "no timed path from [$inst getName]"
    }
    set path [lindex $paths 0]
    dict set slack "$bank $field" [get_property $path slack]
    dict set ends "$bank $field" [get_full_name [get_property $path endpoint]]
}

puts "read cycle, worst setup slack (ps) from each ray-state macro"
puts [format "  %-6s %9s %9s %9s %9s %9s" bank "field 0" "field 1" "field 2" "field 3" worst]
foreach bank {0 1 2 3} {
    set line [format "  %-6s" $bank]
    set worst ""
    foreach field {0 1 2 3} {
        set value [dict get $slack "$bank $field"]
        append line [format " %9.1f" $value]
        if {$worst eq "" || $value < $worst} {
            set worst $value
        }
    }
    puts "$line [format %9.1f $worst]"
}
set line [format "  %-6s" worst]
foreach field {0 1 2 3} {
    set worst ""
    foreach bank {0 1 2 3} {
        set value [dict get $slack "$bank $field"]
        if {$worst eq "" || $value < $worst} {
            set worst $value
        }
    }
    append line [format " %9.1f" $worst]
}
puts $line
set worst_key [lindex [lsort -real -stride 2 -index 1 $slack] 0]
puts "  worst end: [dict get $ends $worst_key] (bank and field $worst_key)"

# ============================================================================
# Ray-load fan-out
# ============================================================================

# Half-perimeter length of the nets driven by the ray-load registers: the
# pin registers, which feed both channels, and the channel registers, which
# feed the write queues of their two banks.
proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
}

proc report_spans {label nets} {
    if {[llength $nets] == 0} {
        error "no nets for $label"
    }
    set total 0.0
    set longest 0.0
    foreach net $nets {
        set length [net_span $net]
        set total [expr {$total + $length}]
        set longest [expr {max($longest, $length)}]
    }
    puts [format "  %-22s %5d nets, %8.0f um in all, mean %6.1f um, longest %6.1f um" \
        $label [llength $nets] $total [expr {$total / [llength $nets]}] $longest]
}

proc output_nets {pattern} {
    set nets {}
    foreach inst [[block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
        }
    }
    return $nets
}

proc macro_pin_nets {master pin_pattern} {
    set nets {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[string match $pin_pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return $nets
}

puts "half-perimeter of the nets on the ray-load path and the read wires"
report_spans "load pin registers" [output_nets {u_ray_store.load_data_q*}]
report_spans "load channel registers" [output_nets {u_ray_store.g_channel*.held_load_data_q*}]
report_spans "macro write data" [macro_pin_nets fakeram_256x64 {wd_in*}]
report_spans "macro read data" [macro_pin_nets fakeram_256x64 {rd_out*}]

# ============================================================================
# Crowding
# ============================================================================

# A global route of the placed cells, reported and not saved: usage and
# overflow by layer, and the crowded places, split into those in front of a
# macro's pins (the channels) and the rest of the core.
set_routing_layers -signal M2-M7 -clock M2-M7
set crowd_file [file join [file dirname $layout] arrangement_crowding.rpt]
global_route -congestion_report_file $crowd_file -allow_congestion -verbose

set channels {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        lappend channels [list [$box xMax] [$box yMin] [expr {[$box xMax] + [dbu 17.28]}] [$box yMax]]
    } else {
        lappend channels [list [expr {[$box xMin] - [dbu 17.28]}] [$box yMin] [$box xMin] [$box yMax]]
    }
}
set in_channel 0
set elsewhere 0
if {[file exists $crowd_file]} {
    set handle [open $crowd_file r]
    foreach line [split [read $handle] \n] {
        if {![regexp {bounds\s*\(\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\)} \
                $line -> lx ly ux uy]} {
            continue
        }
        set x [dbu [expr {($lx + $ux) / 2}]]
        set y [dbu [expr {($ly + $uy) / 2}]]
        set found 0
        foreach strip $channels {
            lassign $strip slx sly sux suy
            if {$x >= $slx && $x <= $sux && $y >= $sly && $y <= $suy} {
                set found 1
                break
            }
        }
        if {$found} {
            incr in_channel
        } else {
            incr elsewhere
        }
    }
    close $handle
}
puts "overflowing places: $in_channel in front of macro pins, $elsewhere elsewhere"
