# ----------------------------------------------------------------------------
# eco_report.tcl    Nets and paths of an ECO plan at one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

set corner    [env_or REPORT_CORNER ss]
set database  [env_or REPORT_DB [stage_file final odb]]
set spef_file [env_or REPORT_SPEF ""]
set plan_file [env_or REPORT_PLAN build/eco_budget/eco_plan.txt]
set capture   {u_regs.hold_q[7]$_DFF_P_}

foreach file [list $database $plan_file] {
    if {![file exists $file]} {
        puts "eco_report: missing input '$file'"
        exit 2
    }
}
if {$spef_file ne "" && ![file exists $spef_file]} {
    puts "eco_report: no parasitics file $spef_file"
    exit 2
}

# Without a parasitics file the router's extraction stands in.
open_corners $database [list $corner] 1
if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics $spef_file
} else {
    extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
    set parasitics "the router's extraction"
}

# ============================================================================
# Plan
# ============================================================================

set drivers {}
set loads   {}
set handle [open $plan_file r]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(#|$)} $line] || [regexp {^untie\s} $line]} {
        continue
    }
    if {![regexp {^connect\s+(\S+)\s+->\s+(\S+)\s*$} $line -> driver load]} {
        puts "eco_report: cannot read '$line' in $plan_file"
        exit 2
    }
    lappend drivers $driver
    lappend loads $load
}
close $handle
set mux_pin [lindex $loads end]

proc iterm_of {name} {
    set cut [string last / $name]
    set inst [[block] findInst [string range $name 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
        return NULL
    }
    return [$inst findITerm [string range $name [expr {$cut + 1}] end]]
}

proc worst_slack {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {[llength $paths] == 0} {
        return "-"
    }
    return [format %.1f [expr {[get_property [lindex $paths 0] slack] * 1.0}]]
}

proc microns_of {value} {
    return [expr {$value / double([[block] getDbUnitsPerMicron])}]
}

# ============================================================================
# Nets
# ============================================================================

puts "eco report of $database at $corner, parasitics from $parasitics"
puts ""
puts "nets of the plan's drivers"
puts [format "  %-34s %-44s %6s %9s %9s" net driver loads "wire um" "slew ps"]
set missing 0
foreach driver [lsort -unique $drivers] {
    set iterm [iterm_of $driver]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        puts [format "  %-34s %-44s %6s %9s %9s" - $driver - - -]
        incr missing
        continue
    }
    set net [$iterm getNet]
    set count 0
    set slew 0.0
    foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT"} {
            continue
        }
        incr count
        set pin [sta::db_to_sta_pin $load]
        foreach rise {rise fall} {
            set value [get_property $pin slew_max_$rise]
            if {$value ne "" && $value > $slew} {
                set slew $value
            }
        }
    }
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" || $wire eq "" ? 0.0 : [microns_of [$wire getLength]]}]
    puts [format "  %-34s %-44s %6d %9.1f %9.1f" [$net getName] $driver $count $length $slew]
}

# ============================================================================
# Paths
# ============================================================================

set mux [iterm_of $mux_pin]
set mux_sta [expr {$mux eq "NULL" ? "" : [sta::db_to_sta_pin $mux]}]
puts ""
puts "source flops, slack in ps"
puts [format "  %-56s %10s %10s %12s" flop "setup mux" "hold mux" "flop worst"]
foreach driver $drivers {
    if {![string match */QN $driver]} {
        continue
    }
    set flop [string range $driver 0 end-3]
    set clock [iterm_of $flop/CLK]
    if {$clock eq "NULL"} {
        puts "eco_report: no flop $flop"
        exit 2
    }
    set clock [sta::db_to_sta_pin $clock]
    set setup "-"
    set hold  "-"
    if {$mux_sta ne ""} {
        set setup [worst_slack -path_delay max -from $clock -through $mux_sta]
        set hold  [worst_slack -path_delay min -from $clock -through $mux_sta]
    }
    puts [format "  %-56s %10s %10s %12s" $flop $setup $hold [worst_slack -path_delay max -from $clock]]
}

set capture_inst [[block] findInst $capture]
if {$capture_inst eq "NULL"} {
    puts "eco_report: no capture flop $capture"
    exit 2
}
set capture_d [sta::db_to_sta_pin [$capture_inst findITerm D]]
puts ""
puts [format "capture %s/D: setup %s ps, hold %s ps" $capture \
    [worst_slack -path_delay max -to $capture_d] [worst_slack -path_delay min -to $capture_d]]
puts "plan nets not in the database: $missing"
