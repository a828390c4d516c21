# ----------------------------------------------------------------------------
# reset_timing.tcl    Port resets reach the flops only through their synchronizers
# ----------------------------------------------------------------------------
# Run by make reset-timing, once for each corner, in functional mode.
# RESET_CORNER names the corner (ss, tt or ff) and RESET_DB the database,
# final.odb by default.
#
# The specification passes both edges of each port reset through a two-flop
# synchronizer in its own domain, so that the internal reset changes only on
# that clock and reaches every flop as an ordinary synchronous path. The
# check holds the routed design to that:
#
#   1. every timing path from the reset port, constrained or not, ends at the
#      D pin of the synchronizer's first stage, or at the input of a
#      combinational cell whose arcs from that input are disabled by a constant (the test-mode bypass,
#      held off by test_mode = 0). An asynchronous clear of the synchronizer,
#      or any other use of the port, would show as a path that ends elsewhere;
#   2. the paths launched by the second stage are timed: they start on the
#      domain's clock, none is unconstrained, and their setup and hold slack
#      is not negative at the corner.

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

set corner   [env_or RESET_CORNER ss]
set database [env_or RESET_DB [stage_file final odb]]
if {![dict exists $corner_kit $corner]} {
    puts "reset_timing: unknown corner $corner"
    exit 2
}
if {![file exists $database]} {
    puts "reset_timing: no database $database"
    exit 2
}
open_corners $database [list $corner] 1

# ============================================================================
# Parasitics
# ============================================================================

set routed 0
foreach net [[block] getNets] {
    if {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
    set parasitics "extracted from the routed wires"
} else {
    clock_wire_on_m5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ============================================================================
# Paths
# ============================================================================

# Port, synchronizer instance and clock of each reset.
set resets {
    rst_n      u_core_reset  clk
    rst_reg_n  u_reg_reset   clk_reg
}
# A search that returns this many ends may have been cut short.
set path_limit 200000

set failures {}
set rows {}

proc fail {text} {
    lappend ::failures $text
}

proc one_cell {pattern} {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] != 1} {
        fail "[llength $cells] cells match $pattern, expected one"
        return ""
    }
    return $cells
}

proc pin_name {pin} {
    return [get_full_name $pin]
}

# Input pins whose arcs the case analysis disables, from the report of
# disabled edges: a line 'INSTANCE FROM TO ... constant ...'.
with_output_to_variable disabled_report {report_disabled_edges}
set constant_inputs [dict create]
foreach line [split $disabled_report \n] {
    set fields [split [string trim $line]]
    if {[llength $fields] >= 4 && ![string match */* [lindex $fields 0]] &&
        "constant" in [lrange $fields 3 end]} {
        dict set constant_inputs "[lindex $fields 0]/[lindex $fields 1]" 1
    }
}
if {[dict size $constant_inputs] == 0} {
    fail "the report of disabled edges lists no arc disabled by a constant"
}

# A path that ends at a register pin other than the first stage's D, such
# as an asynchronous clear with its recovery check, always fails.
set register_cells [dict create]
foreach cell [all_registers -cells] {
    dict set register_cells [get_full_name $cell] 1
}

foreach {port sync clock} $resets {
    set first  [one_cell "${sync}.stage1*"]
    set second [one_cell "${sync}.stage2*"]
    if {$first eq "" || $second eq ""} {
        continue
    }
    set first_d [pin_name [get_pins -of_objects $first -filter "direction == input && name == D"]]

    # 1. Every path from the port, constrained or not
    set ends [find_timing_paths -from [get_ports $port] -path_delay max -unconstrained \
                  -group_path_count $path_limit -endpoint_path_count 1]
    if {[llength $ends] >= $path_limit} {
        fail "$port: the path search reached its limit of $path_limit ends"
    }
    set elsewhere {}
    set at_first 0
    set blocked 0
    foreach end $ends {
        set name [pin_name [get_property $end endpoint]]
        if {$name eq $first_d} {
            incr at_first
        } elseif {[dict exists $constant_inputs $name] &&
                  ![dict exists $register_cells [get_full_name [get_cells -of_objects [get_pins $name]]]]} {
            incr blocked
        } else {
            lappend elsewhere $name
        }
    }
    if {$at_first == 0} {
        fail "$port: no path ends at the first stage $first_d"
    }
    if {[llength $elsewhere] > 0} {
        fail "$port: [llength $elsewhere] paths end beyond the synchronizer, such as\
              [join [lrange [lsort $elsewhere] 0 4] {, }]"
    }

    # 2. Paths launched by the second stage
    set clock_pin [get_pins -of_objects $second -filter "name == CLK"]
    set worst {}
    set counts {}
    foreach {delay label} {max setup min hold} {
        set all [find_timing_paths -from $clock_pin -path_delay $delay -unconstrained \
                     -group_path_count $path_limit -endpoint_path_count 1]
        set timed [find_timing_paths -from $clock_pin -path_delay $delay \
                       -group_path_count $path_limit -endpoint_path_count 1]
        if {[llength $all] >= $path_limit} {
            fail "$sync: the $label search reached its limit of $path_limit ends"
        }
        if {[llength $timed] == 0} {
            fail "$sync: no $label path from the second stage is timed"
            lappend worst "-"
            lappend counts 0
            continue
        }
        if {[llength $all] != [llength $timed]} {
            fail [format "%s: %d of %d %s ends from the second stage are unconstrained" \
                      $sync [expr {[llength $all] - [llength $timed]}] [llength $all] $label]
        }
        set low ""
        foreach end $timed {
            set start_clock [get_property $end startpoint_clock]
            if {$start_clock eq "" || [get_name $start_clock] ne $clock} {
                fail "$sync: a $label path to [pin_name [get_property $end endpoint]] is not launched by $clock"
            }
            set slack [get_property $end slack]
            if {![string is double -strict $slack]} {
                fail "$sync: $label slack '$slack' to [pin_name [get_property $end endpoint]] cannot be read"
                continue
            }
            if {$low eq "" || $slack < $low} {
                set low $slack
            }
        }
        if {$low ne "" && $low < 0} {
            fail [format "%s: %s slack %.2f ps from the second stage" $sync $label $low]
        }
        lappend worst $low
        lappend counts [llength $timed]
    }
    lappend rows [list $port $sync $clock [llength $ends] $at_first $blocked {*}$counts {*}$worst]
}

# ============================================================================
# Result
# ============================================================================

puts ""
puts "reset paths at $corner in functional mode, parasitics $parasitics, $database"
puts [format "%-10s %-13s %-8s %9s %9s %9s %10s %10s %9s %9s" \
          port synchronizer clock "port ends" "at stage1" "constant" "setup ends" "hold ends" "setup ps" "hold ps"]
foreach row $rows {
    lassign $row port sync clock ends at_first blocked setup_count hold_count setup hold
    puts [format "%-10s %-13s %-8s %9d %9d %9d %10d %10d %9s %9s" $port $sync $clock $ends $at_first $blocked \
              $setup_count $hold_count \
              [expr {[string is double -strict $setup] ? [format %.2f $setup] : "-"}] \
              [expr {[string is double -strict $hold] ? [format %.2f $hold] : "-"}]]
}
if {[llength $rows] == 0} {
    fail "no reset was checked"
}
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "  $failure"
    }
    puts "RESET TIMING FAILED at $corner"
    exit 1
}
puts "RESET TIMING PASSED at $corner"
