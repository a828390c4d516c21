# ----------------------------------------------------------------------------
# clock_report.tcl    Skew and insertion delay of every clock sink
# ----------------------------------------------------------------------------
# Run by make clock-report, once for each corner. CLOCK_CORNER names the
# corner (ss, tt or ff), CLOCK_DB the database, final.odb by default, and
# CLOCK_SPEF a parasitics file to read in place of the router's extraction.

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

set corner   [env_or CLOCK_CORNER ss]
set database [env_or CLOCK_DB [stage_file final odb]]
if {![dict exists $corner_kit $corner]} {
    puts "clock_report: unknown corner $corner"
    exit 2
}
if {![file exists $database]} {
    puts "clock_report: no database $database"
    exit 2
}
open_corners $database [list $corner] 1
set failures {}

# ============================================================================
# Limits
# ============================================================================

# The specification asks for 60 ps of skew, and a mean insertion delay
# within 5 ps of 380 ps at ss.
# The target holds on the sign-off extraction. The router's extraction read
# the routed trees slower in run r09 (clk by 7.1 ps, clk_reg by 2.0 ps), so
# on it the mean is held to 380 ps plus that offset, as the ECO stage aims.
set skew_limit         60.0
set insertion_target   380.0
set insertion_margin   5.0
set signoff_offset     {clk 7.1 clk_reg 2.0}

# ============================================================================
# Parasitics
# ============================================================================

set spef_file [env_or CLOCK_SPEF ""]
set routed 0
foreach net [[block] getNets] {
    if {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
        set routed 1
        break
    }
}
if {$spef_file ne ""} {
    if {![file exists $spef_file]} {
        puts "clock_report: no parasitics file $spef_file"
        exit 2
    }
    read_spef $spef_file
    set parasitics "read from $spef_file"
} elseif {$routed} {
    extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
    set parasitics "extracted from the routed wires"
} else {
    clock_wire_on_m5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ============================================================================
# Spare flops
# ============================================================================

# A spare flop must hang on its clock's tree ungated, so that a later fix
# that uses it is clocked every cycle. Its clock net is walked back to the
# port through buffers and inverters; a clock gate on the way fails it.
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] 0]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [list "" 0]
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [list [lindex [clock_source [[$driver findITerm CLK] getNet]] 0] 1]
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        if {[llength $inputs] != 1} {
            return [list "" 0]
        }
        set net [lindex $inputs 0]
    }
    return [list "" 0]
}

set spare_clock [dict create]
foreach inst [[block] getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        lappend failures "spare flop [$inst getName] has no clock"
        continue
    }
    lassign [clock_source $net] port gated
    if {$port eq ""} {
        lappend failures "spare flop [$inst getName]: clock not traced to a port"
    } elseif {$gated} {
        lappend failures "spare flop [$inst getName]: clock gated on the way from $port"
    }
    dict lappend spare_clock $port [$inst getName]
}
if {[dict size $spare_clock] == 0} {
    lappend failures "no spare flops found"
}

# ============================================================================
# Sinks
# ============================================================================

# Every register and macro clock pin is a sink. Clock gates are not, their
# registers are. The latency of a sink is midway between its early and late
# rising arrival, derates included.
set rows {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set values {}
    set macro_values {}
    set register_values {}
    set spare_values {}
    set macros 0
    set unread 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $master]} {
            continue
        }
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            incr unread
            continue
        }
        set latency [expr {($late + $early) / 2.0}]
        if {[[[ord::get_db] findMaster $master] isBlock]} {
            incr macros
            lappend macro_values $latency
        } else {
            lappend register_values $latency
        }
        if {[string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
            lappend spare_values $latency
        }
        lappend values $latency
    }
    if {$unread > 0} {
        lappend failures "$name: $unread sinks have no rising arrival"
    }
    if {[llength $values] == 0} {
        lappend failures "$name: no sinks found"
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set skew [expr {$high - $low}]
    lappend rows [list $name [llength $values] $macros $mean $low $high $skew]
    if {$macros > 0 && [llength $register_values] > 0} {
        lappend rows [list "  flops" [llength $register_values] 0 \
            [expr {[tcl::mathop::+ {*}$register_values] / [llength $register_values]}] \
            [tcl::mathfunc::min {*}$register_values] [tcl::mathfunc::max {*}$register_values] \
            [expr {[tcl::mathfunc::max {*}$register_values] - [tcl::mathfunc::min {*}$register_values]}]]
    }
    if {$macros > 0} {
        lappend rows [list "  macros" $macros $macros \
            [expr {[tcl::mathop::+ {*}$macro_values] / $macros}] \
            [tcl::mathfunc::min {*}$macro_values] [tcl::mathfunc::max {*}$macro_values] \
            [expr {[tcl::mathfunc::max {*}$macro_values] - [tcl::mathfunc::min {*}$macro_values]}]]
    }

    set spares_expected [expr {[dict exists $spare_clock $name] ? [llength [dict get $spare_clock $name]] : 0}]
    if {[llength $spare_values] != $spares_expected} {
        lappend failures "$name: [llength $spare_values] spare flops are sinks, $spares_expected reach it ungated"
    }
    if {[llength $spare_values] > 0} {
        lappend rows [list "  spares" [llength $spare_values] 0 \
            [expr {[tcl::mathop::+ {*}$spare_values] / [llength $spare_values]}] \
            [tcl::mathfunc::min {*}$spare_values] [tcl::mathfunc::max {*}$spare_values] \
            [expr {[tcl::mathfunc::max {*}$spare_values] - [tcl::mathfunc::min {*}$spare_values]}]]
    }

    if {$skew > $skew_limit} {
        lappend failures [format "%s: skew %.1f ps over %.0f ps" $name $skew $skew_limit]
    }
    set target $insertion_target
    if {$spef_file eq "" && [dict exists $signoff_offset $name]} {
        set target [expr {$target + [dict get $signoff_offset $name]}]
    }
    if {$corner eq "ss" && abs($mean - $target) > $insertion_margin} {
        lappend failures [format "%s: mean insertion %.1f ps, more than %.0f ps off %.1f ps" \
            $name $mean $insertion_margin $target]
    }
}

# ============================================================================
# Result
# ============================================================================

puts ""
puts "clock sinks at $corner, parasitics $parasitics, $database"
puts [format "%-8s %7s %6s %9s %9s %9s %8s" clock sinks macros "mean ps" "min ps" "max ps" "skew ps"]
foreach row $rows {
    lassign $row name count macros mean low high skew
    puts [format "%-8s %7d %6d %9.1f %9.1f %9.1f %8.1f" $name $count $macros $mean $low $high $skew]
}
dict for {port names} $spare_clock {
    puts "spare flops on $port: [llength $names]"
}
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "  $failure"
    }
    puts "CLOCK REPORT FAILED at $corner"
    exit 1
}
puts "CLOCK REPORT PASSED at $corner"
