# ----------------------------------------------------------------------------
# eco_idle.tcl    Release 1.2 idle gate on the spare cells
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

# ============================================================================
# Settings
# ============================================================================

set corner       ss
set base_db      [env_or ECO_BASE_DB build/pnr/final.odb]
set plan_file    [env_or ECO_PLAN build/eco_budget/eco_plan.txt]
set rules_file   [file join $platform_dir rcx_patterns.rules]
set route_drc    [file join $pnr_dir eco_route_drc.rpt]
set drc_file     [file join $pnr_dir eco_drc.rpt]
set route_log    [file join $pnr_dir eco_route.log]
set report_file  [file join $pnr_dir eco_idle.rpt]
set capture      {u_regs.hold_q[7]$_DFF_P_}
set route_rounds 3
set started      [clock seconds]

set report_lines {}

proc note {{text ""}} {
    lappend ::report_lines $text
    puts $text
}

proc split_pin {name} {
    set cut [string last / $name]
    return [list [string range $name 0 [expr {$cut - 1}]] [string range $name [expr {$cut + 1}] end]]
}

proc find_iterm {name} {
    lassign [split_pin $name] inst_name pin
    set inst [[block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "plan names $inst_name, which is not in [file tail $::base_db]"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "plan names pin $pin of $inst_name ([[$inst getMaster] getName]), which it lacks"
    }
    return $iterm
}

proc release {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::released $object
    }
}

# Placement and supplies, compared before and after the change
proc layout_state {} {
    set state [dict create]
    foreach inst [[block] getInsts] {
        dict set state inst [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    foreach net [[block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        set boxes {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
                lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set state supply [$net getName] [lsort $boxes]
    }
    return $state
}

# Length and size of a net's wire, to find the nets that the router moved
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        return ""
    }
    return [list [$wire getLength] [$wire length] [$wire count]]
}

proc signal_wires {} {
    set wires [dict create]
    foreach net [[block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set wires [$net getName] [wire_signature $net]
        }
    }
    return $wires
}

open_corners $base_db [list $corner] 1
apply_dfm_rules
set_extraction_rules_file $rules_file

# ============================================================================
# Plan
# ============================================================================

set untie   {}
set connect {}
set handle [open $plan_file r]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    } elseif {[regexp {^untie\s+(\S+)\s+(\S+)\s*$} $line -> pin tie_net]} {
        lappend untie [list $pin $tie_net]
    } elseif {[regexp {^connect\s+(\S+)\s+->\s+(\S+)\s*$} $line -> driver load]} {
        lappend connect [list $driver $load]
    } else {
        error "$plan_file: cannot read '$line'"
    }
}
close $handle
if {[llength $connect] == 0} {
    error "$plan_file holds no connection"
}

set spares {}
foreach entry $untie {
    lassign $entry pin tie_net
    set iterm [find_iterm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $tie_net} {
        error "$pin is not on tie net $tie_net in [file tail $base_db]"
    }
    lappend spares [lindex [split_pin $pin] 0]
}
foreach entry $connect {
    lassign $entry driver load
    if {[[find_iterm $driver] getIoType] ne "OUTPUT"} {
        error "plan drives from $driver, which is not an output"
    }
    set load_iterm [find_iterm $load]
    if {[$load_iterm getIoType] ne "INPUT"} {
        error "plan drives $load, which is not an input"
    }
    set inst_name [lindex [split_pin $load] 0]
    if {[string match spare_* $inst_name] && [lsearch -exact $untie [list $load [[$load_iterm getNet] getName]]] < 0} {
        error "plan connects spare input $load without taking it off its tie net"
    }
    if {[string match spare_* [lindex [split_pin $driver] 0]]} {
        lappend spares [lindex [split_pin $driver] 0]
    }
}
set spares [lsort -unique $spares]
foreach name $spares {
    set output ""
    foreach iterm [[[block] findInst $name] getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set output $iterm
        }
    }
    if {$output ne "" && [$output getNet] ne "NULL"} {
        error "spare $name already drives net [[$output getNet] getName]"
    }
}
puts "plan: [llength $connect] connections, [llength $untie] pins off their tie nets, [llength $spares] spares"

# ============================================================================
# Connections
# ============================================================================

set before   [layout_state]
set wires    [signal_wires]
set released {}
set touched  [dict create]
set created  {}
set broken   {}

global_route -start_incremental

foreach entry $untie {
    lassign $entry pin tie_net
    set iterm [find_iterm $pin]
    set net [$iterm getNet]
    release [$iterm getInst]
    release $net
    $iterm disconnect
    dict set touched $tie_net $net
}

# A driver that has no net gets a new one, named after its pin; a driver
# with a net is tapped. A load still on a net leaves it, so the mux pin
# leaves the old STATUS term, whose driver stays on that net.
foreach entry $connect {
    lassign $entry driver load
    set driver_iterm [find_iterm $driver]
    set load_iterm   [find_iterm $load]
    set net [$driver_iterm getNet]
    if {$net eq "NULL"} {
        lassign [split_pin $driver] inst_name pin
        set net [odb::dbNet_create [block] "${inst_name}_[string tolower $pin]"]
        if {$net eq "NULL"} {
            error "cannot create the net of $driver"
        }
        release [$driver_iterm getInst]
        $driver_iterm connect $net
        lappend created [$net getName]
    }
    set old [$load_iterm getNet]
    if {$old ne "NULL"} {
        release [$load_iterm getInst]
        release $old
        $load_iterm disconnect
        lappend broken [list [$old getName] $load]
        dict set touched [$old getName] $old
    }
    release [$load_iterm getInst]
    release $net
    $load_iterm connect $net
    dict set touched [$net getName] $net
}

foreach object $released {
    $object setDoNotTouch 1
}

set after [layout_state]
foreach key {inst supply} {
    if {[dict size [dict get $before $key]] != [dict size [dict get $after $key]]} {
        error "the change altered the number of [expr {$key eq "inst" ? "instances" : "supply nets"}]"
    }
    dict for {name value} [dict get $before $key] {
        if {![dict exists $after $key $name] || [dict get $after $key $name] ne $value} {
            error "the change altered $key $name"
        }
    }
}
puts "layout check: [dict size [dict get $after inst]] instances and [dict size [dict get $after supply]] supply\
nets as in the base"

# ============================================================================
# Incremental route
# ============================================================================

dict for {name net} $touched {
    if {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# The router may stop on a pin it cannot reach (DRT-1231), on nets the
# change did not touch. Their wires are destroyed too and the route is run
# again; the nets are read off the router's message.
proc route_once {} {
    detailed_route \
        -output_drc        $::route_drc \
        -droute_time_limit 1200 \
        -verbose           1
}

proc named_nets {text} {
    set nets [dict create]
    foreach word [regexp -all -inline {[^\s,;:()'"]+} $text] {
        set net [[block] findNet $word]
        if {$net eq "NULL" && [string first / $word] > 0} {
            lassign [split_pin $word] inst_name pin
            set inst [[block] findInst $inst_name]
            if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
                set net [[$inst findITerm $pin] getNet]
            }
        }
        if {$net ne "NULL" && $net ne "" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
    return $nets
}

set extra [dict create]
for {set round 1} {1} {incr round} {
    if {![catch {tee -file $route_log route_once} message]} {
        break
    }
    set handle [open $route_log r]
    set text [read $handle]
    close $handle
    set nets [named_nets [join [regexp -all -line -inline {^.*DRT-1231.*$} $text] \n]]
    if {$message ne "DRT-1231" || [dict size $nets] == 0 || $round >= $route_rounds} {
        error "detailed route stopped in round $round: $message (see $route_log)"
    }
    dict for {name net} $nets {
        dict set extra $name $net
        if {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "round $round stopped on DRT-1231: [dict size $nets] more nets routed again"
}

# ============================================================================
# Checks
# ============================================================================

# The router's own check, run afresh on the whole layout, counts every
# marker, those among cells and supplies too.
drt::check_drc -output_file $drc_file
set route_violations 0
foreach file [list $route_drc $drc_file] {
    set handle [open $file r]
    incr route_violations [regexp -all -line {^violation type:} [read $handle]]
    close $handle
}

# Detailed routing may move the wires of neighbouring nets to clear its
# markers; those are listed with the rest.
set moved {}
dict for {name signature} [signal_wires] {
    if {![dict exists $touched $name] && ![dict exists $extra $name] &&
        [dict exists $wires $name] && [dict get $wires $name] ne $signature} {
        lappend moved $name
    }
}

set unrouted {}
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL" || [$net getWire] eq ""} {
        lappend unrouted [$net getName]
    }
}
set wiring_faults  [check_wiring]
set antenna_faults [check_antennas -report_file [file join $pnr_dir eco_antenna.rpt]]
puts "router violations: $route_violations, nets without wire: [llength $unrouted],\
wiring faults: $wiring_faults, antenna violations: $antenna_faults"
if {$route_violations > 0 || [llength $unrouted] > 0 || $wiring_faults > 0 || $antenna_faults > 0} {
    error "ECO route not clean: $route_violations router violations ($route_drc, $drc_file),\
        [llength $unrouted] nets without wire ([lrange $unrouted 0 9]), $wiring_faults wiring faults,\
        $antenna_faults antenna violations"
}

# ============================================================================
# Views
# ============================================================================

# The database and the DEF are written ahead of extraction, which drops the
# router's patches. Fill cells are left out of the netlist.
write_db  [file join $pnr_dir final.odb]
write_def [file join $pnr_dir final.def]
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER* [$master getName]]} {
            lappend fill_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $fill_masters [file join $pnr_dir final.v]

extract_parasitics -ext_model_file $rules_file
write_spef [file join $pnr_dir final.spef]

# ============================================================================
# Report
# ============================================================================

extract_parasitics -for_timing -ext_model_file $rules_file

proc pin_of {name} {
    return [sta::db_to_sta_pin [find_iterm $name]]
}

proc path_slack {side from through} {
    set paths [find_timing_paths -path_delay $side -from $from -through $through -group_path_count 1]
    if {[llength $paths] == 0} {
        return "unconstrained"
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

note "Release 1.2 idle gate on [file tail $base_db], plan [file tail $plan_file]"
note "[llength $spares] spares, [llength $connect] connections, [llength $created] new nets"

note ""
note "spares used:"
foreach name $spares {
    note [format "  %-22s %s" $name [[[[block] findInst $name] getMaster] getName]]
}

note ""
note "connections:"
foreach entry $connect {
    lassign $entry driver load
    note [format "  %-56s -> %-24s net %s" $driver $load [[[find_iterm $load] getNet] getName]]
}
foreach entry $broken {
    lassign $entry net load
    note "  net $net broken at $load"
}

note ""
note "nets routed again: [expr {[dict size $touched] + [dict size $extra] + [llength $moved]}]"
foreach name [lsort -dictionary [dict keys $touched]] {
    note "  $name"
}
foreach name [lsort -dictionary [dict keys $extra]] {
    note "  $name (DRT-1231)"
}
foreach name [lsort -dictionary $moved] {
    note "  $name (untouched, moved by the detailed router)"
}
note "router violations $route_violations, nets without wire 0, wiring faults $wiring_faults,\
antenna violations $antenna_faults"

# Slack of the new paths, read through the final gate
set gate_pins {}
lassign [lindex $connect end] last_driver mux_pin
set gate [lindex [split_pin $last_driver] 0]
foreach entry $connect {
    lassign $entry driver load
    if {[lindex [split_pin $load] 0] eq $gate} {
        lappend gate_pins $load $driver
    }
}
note ""
note "slack at $corner through $mux_pin, router extraction, func constraints (ps):"
note [format "  %-56s %-22s %9s %9s %12s" start through setup hold "flop worst"]
foreach entry $connect {
    lassign $entry driver load
    lassign [split_pin $driver] inst_name pin
    if {$pin ne "QN"} {
        continue
    }
    set clock_pin [pin_of $inst_name/CLK]
    set through [pin_of $mux_pin]
    set own [find_timing_paths -path_delay max -from $clock_pin -group_path_count 1]
    note [format "  %-56s %-22s %9s %9s %12.1f" $inst_name $mux_pin [path_slack max $clock_pin $through] \
        [path_slack min $clock_pin $through] [get_property [lindex $own 0] slack]]
}
foreach {load driver} $gate_pins {
    lassign [split_pin $driver] inst_name
    if {[string match spare_* $inst_name]} {
        continue
    }
    set through [pin_of $load]
    set paths_max [find_timing_paths -path_delay max -through $through -group_path_count 1]
    set paths_min [find_timing_paths -path_delay min -through $through -group_path_count 1]
    note [format "  %-56s %-22s %9.1f %9.1f" "STATUS term $driver" $load \
        [get_property [lindex $paths_max 0] slack] \
        [get_property [lindex $paths_min 0] slack]]
}
note "flop worst is the worst setup slack of every path the flop starts, taps included"

set capture_inst [[block] findInst $capture]
set capture_d [sta::db_to_sta_pin [$capture_inst findITerm D]]
set worst_max [find_timing_paths -path_delay max -to $capture_d -group_path_count 1]
note [format "worst setup at %s/D: %.1f ps" $capture [get_property [lindex $worst_max 0] slack]]
note [format "run time: %d s" [expr {[clock seconds] - $started}]]

set handle [open $report_file w]
puts $handle [join $report_lines \n]
close $handle
puts "wrote $report_file"
