# ----------------------------------------------------------------------------
# eco_budget.tcl    Spare-cell budget of the release 1.2 idle gate
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

# ============================================================================
# Settings
# ============================================================================

set corner          ss
set source_clock    clk
set database        [env_or BUDGET_DB [stage_file final odb]]
set spare_file      [env_or BUDGET_SPARES build/handoff/bta.spares]
set report_file     [env_or BUDGET_REPORT build/eco_budget/eco_budget.rpt]
set plan_file       [env_or BUDGET_PLAN build/eco_budget/eco_plan.txt]
set capture         [env_or BUDGET_CAPTURE {u_regs.hold_q[7]}]
set address_flops   [env_or BUDGET_ADDRESS u_regs.bundle_addr_q]
set status_address  [env_or BUDGET_STATUS_ADDRESS 1]
set region_link     [env_or BUDGET_LINK 20.0]
set route_layers    [env_or BUDGET_LAYERS {M3 M4}]
set detour          [env_or BUDGET_DETOUR 10.0]
set derate          1.05
set source_count    18
set flop_suffix     {$_DFF_P_}
set arm_flop_limit  18
set pair_window     6
set cluster_window  4
set join_load       2.0
set repeater_gain   2.0
set slack_window    10.0

# Registers of writes_waiting
set sources {u_ray_store.load_valid_q u_ray_store.update_valid_q}
foreach channel {0 1} {
    lappend sources "u_ray_store.g_channel\[$channel\].held_load_valid_q" \
                    "u_ray_store.g_channel\[$channel\].held_update_valid_q"
}
foreach bank {0 1 2 3} {
    foreach bit {0 1 2} {
        lappend sources "u_ray_store.g_bank\[$bank\].count_q\[$bit\]"
    }
}
set sources [env_or BUDGET_SOURCES $sources]

# Ways of joining two terms of the AND: polarity in, polarity out, and the
# pins of each input, T carrying a term and F its complement. Pins not named
# stay on the cluster's tie net; a pin pair in braces takes one input.
set merge_modes {
    and2  {{T T A B}}
    nand2 {{T F A B}}
    nor2  {{F T A B}}
    or2   {{F F A B}}
    ao21  {{T T A1 A2} {F F {A1 A2} B}}
    ao22  {{T T A1 A2} {F F {A1 A2} {B1 B2}}}
    oa21  {{T T A1 B}}
    aoi21 {{T F A1 A2} {F T {A1 A2} B}}
    aoi22 {{T F A1 A2} {F T {A1 A2} {B1 B2}}}
    oai21 {{T F A1 B}}
    inv   {{F T A}}
}
set merge_order {
    T {and2 ao21 ao22 oa21 nand2 oai21 aoi21 aoi22}
    F {nor2 aoi21 aoi22 or2 ao21 ao22}
}

# ============================================================================
# Procedures
# ============================================================================

set report_lines {}

proc say {{text ""}} {
    set text [string trimright $text]
    lappend ::report_lines $text
    puts $text
}

proc title {text} {
    say ""
    say [string repeat = 78]
    say $text
    say [string repeat = 78]
}

proc stop {text} {
    puts "eco_budget: $text"
    puts "ECO BUDGET FAILED"
    exit 2
}

foreach {name value} [list BUDGET_LINK $region_link BUDGET_DETOUR $detour] {
    if {![string is double -strict $value] || $value <= 0} {
        stop "$name is '$value', not a distance in um"
    }
}
if {![string is integer -strict $status_address] || $status_address < 0} {
    stop "BUDGET_STATUS_ADDRESS is '$status_address', not a register address"
}

proc odb_name {register} {
    return "[string map [list \[ \\\[ \] \\\]] $register]$::flop_suffix"
}

proc shown {name} {
    return [string map {\\ {}} $name]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
        return [list [microns $x] [microns $y]]
    }
    return [centre [$iterm getInst]]
}

proc distance {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc place_text {place} {
    return [format "(%.1f, %.1f)" {*}$place]
}

proc sta_pin {inst pin} {
    return [get_pins "[$inst getName]/$pin"]
}

proc pin_value {pin property which} {
    set values {}
    foreach edge {rise fall} {
        set value [get_property $pin ${property}_$edge]
        if {[string is double -strict $value]} {
            lappend values $value
        }
    }
    if {[llength $values] == 0} {
        stop "no $property at [get_full_name $pin]"
    }
    return [tcl::mathfunc::$which {*}$values]
}

proc net_load {net} {
    with_output_to_variable text {report_net -digits 4 [get_nets [$net getName]]}
    if {![regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?} $text -> low - high]} {
        stop "no total capacitance of net [$net getName]"
    }
    return [expr {$high eq "" ? $low : $high}]
}

proc clock_names {inst} {
    set names {}
    foreach clock [get_property [sta_pin $inst CLK] clocks] {
        lappend names [get_name $clock]
    }
    return [lsort -unique $names]
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

# ============================================================================
# Liberty
# ============================================================================

# The budget reads the tables itself, because the timer offers no lookup
# of a cell at a slew and load that no net in the design has.
set liberty [dict create]

proc flavour_of {master} {
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
        stop "cannot tell the threshold flavour of $master"
    }
    return $flavour
}

proc numbers {text} {
    set values {}
    foreach item [split $text ,] {
        lappend values [string trim $item]
    }
    return $values
}

proc parse_cell {text default_transition} {
    set pins [dict create]
    set arcs [dict create]
    set marks [regexp -all -indices -inline {\spin \(([^)]+)\)} $text]
    set count [expr {[llength $marks] / 2}]
    for {set index 0} {$index < $count} {incr index} {
        set first [lindex $marks [expr {2 * $index}] 0]
        if {$index + 1 < $count} {
            set last [expr {[lindex $marks [expr {2 * $index + 2}] 0] - 1}]
        } else {
            set last [string length $text]
        }
        set name  [string range $text {*}[lindex $marks [expr {2 * $index + 1}]]]
        set chunk [string range $text $first $last]

        set pin [dict create direction "" capacitance 0.0 max_transition $default_transition \
                     max_capacitance 1e30 function ""]
        foreach key {direction capacitance max_transition max_capacitance} {
            if {[regexp "\\s$key\\s*:\\s*(\[^;\\s\]+)\\s*;" $chunk -> value]} {
                dict set pin $key $value
            }
        }
        if {[regexp {\sfunction\s*:\s*"([^"]*)"} $chunk -> function]} {
            dict set pin function $function
        }
        dict set pins $name $pin

        set starts {}
        foreach match [regexp -all -indices -inline {\stiming \(\)} $chunk] {
            lappend starts [lindex $match 0]
        }
        lappend starts [string length $chunk]
        for {set step 0} {$step < [llength $starts] - 1} {incr step} {
            set block [string range $chunk [lindex $starts $step] [expr {[lindex $starts [expr {$step + 1}]] - 1}]]
            if {![regexp {related_pin\s*:\s*"([^"]+)"} $block -> related]} {
                continue
            }
            set type combinational
            regexp {timing_type\s*:\s*(\w+)} $block -> type
            if {$type ni {combinational rising_edge falling_edge}} {
                continue
            }
            foreach kind {cell_rise cell_fall rise_transition fall_transition} {
                set pattern "\\s$kind \\(\[^)\]*\\)\\s*\\\{\\s*index_1 \\(\"(\[^\"\]*)\"\\);\\s*index_2\
\\(\"(\[^\"\]*)\"\\);\\s*values \\((\[^;\]*)\\);"
                if {![regexp $pattern $block -> index_1 index_2 values]} {
                    continue
                }
                set rows {}
                foreach {quoted row} [regexp -all -inline {"([^"]*)"} $values] {
                    lappend rows [numbers $row]
                }
                set key [list $related $name]
                set tables {}
                if {[dict exists $arcs $key $kind]} {
                    set tables [dict get $arcs $key $kind]
                }
                lappend tables [list [numbers $index_1] [numbers $index_2] $rows]
                dict set arcs $key $kind $tables
            }
        }
    }
    return [dict create pins $pins arcs $arcs]
}

proc read_cells {masters} {
    set wanted [dict create]
    foreach master [lsort -unique $masters] {
        if {![dict exists $::liberty $master]} {
            dict lappend wanted [flavour_of $master] $master
        }
    }
    dict for {flavour names} $wanted {
        foreach file [corner_liberty $flavour $::corner] {
            set channel [open $file rb]
            if {[string match *.gz $file]} {
                zlib push gunzip $channel
            }
            set text [read $channel]
            close $channel
            set default 1e30
            regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> default
            foreach master $names {
                set start [string first "cell ($master)" $text]
                if {$start < 0} {
                    continue
                }
                set end [string length $text]
                if {[regexp -start [expr {$start + 1}] -indices {\n\s*cell \(} $text match]} {
                    set end [lindex $match 0]
                }
                dict set ::liberty $master [parse_cell [string range $text $start $end] $default]
            }
        }
        foreach master $names {
            if {![dict exists $::liberty $master]} {
                stop "no $::corner Liberty cell $master"
            }
        }
    }
}

proc pin_attribute {master pin key} {
    if {![dict exists $::liberty $master pins $pin $key]} {
        stop "no pin $pin of $master in the Liberty"
    }
    return [dict get $::liberty $master pins $pin $key]
}

proc output_pin {master} {
    dict for {pin attributes} [dict get $::liberty $master pins] {
        if {[dict get $attributes direction] eq "output"} {
            return $pin
        }
    }
    stop "$master has no output pin in the Liberty"
}

proc arc_inputs {master output} {
    set inputs {}
    foreach key [dict keys [dict get $::liberty $master arcs]] {
        if {[lindex $key 1] eq $output} {
            lappend inputs [lindex $key 0]
        }
    }
    return [lsort -unique $inputs]
}

proc axis_position {axis value} {
    set last [expr {[llength $axis] - 1}]
    if {$last == 0} {
        return {0 0 0.0}
    }
    set index 0
    while {$index < $last - 1 && $value > [lindex $axis [expr {$index + 1}]]} {
        incr index
    }
    set low  [lindex $axis $index]
    set high [lindex $axis [expr {$index + 1}]]
    return [list $index [expr {$index + 1}] [expr {($value - $low) / double($high - $low)}]]
}

# Bilinear lookup with extrapolation
proc table_value {table slew load} {
    lassign $table index_1 index_2 rows
    lassign [axis_position $index_1 $slew] i0 i1 u
    lassign [axis_position $index_2 $load] j0 j1 w
    set a [lindex $rows $i0 $j0]
    set b [lindex $rows $i0 $j1]
    set c [lindex $rows $i1 $j0]
    set d [lindex $rows $i1 $j1]
    return [expr {(1 - $u) * (1 - $w) * $a + (1 - $u) * $w * $b + $u * (1 - $w) * $c + $u * $w * $d}]
}

# Worse edge of an arc
proc arc_timing {master from to slew load} {
    set key [list $from $to]
    if {![dict exists $::liberty $master arcs $key]} {
        stop "no arc from $from to $to of $master in the Liberty"
    }
    set tables [dict get $::liberty $master arcs $key]
    set delay ""
    set transition ""
    foreach {kind edges} {delay {cell_rise cell_fall} transition {rise_transition fall_transition}} {
        foreach edge $edges {
            if {![dict exists $tables $edge]} {
                continue
            }
            foreach table [dict get $tables $edge] {
                set value [table_value $table $slew $load]
                if {[set $kind] eq "" || $value > [set $kind]} {
                    set $kind $value
                }
            }
        }
    }
    if {$delay eq "" || $transition eq ""} {
        stop "the arc from $from to $to of $master has no delay and transition tables"
    }
    return [list $delay $transition]
}

# ============================================================================
# Database and parasitics
# ============================================================================

foreach {label path} [list database $database "spare list" $spare_file] {
    if {![file exists $path]} {
        stop "no $label $path"
    }
}
open_corners $database [list $corner] 1
set routed 0
foreach net [[block] getNets] {
    if {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
        set routed 1
        break
    }
}
if {!$routed} {
    stop "$database holds no routed wire to extract"
}
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]

# ============================================================================
# Wire per um
# ============================================================================

# setRC.tcl values, kohm and fF
set rc_file [file join $platform_dir setRC.tcl]
set channel [open $rc_file]
set rc_text [read $channel]
close $channel
set wire_rc [dict create]
foreach layer $route_layers {
    if {![regexp "set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)" $rc_text -> resistance capacitance]} {
        stop "no resistance and capacitance of $layer in $rc_file"
    }
    set tech_layer [[[ord::get_db] getTech] findLayer $layer]
    if {$tech_layer eq "NULL"} {
        stop "no layer $layer in the technology"
    }
    dict set wire_rc [string tolower [$tech_layer getDirection]] [list $layer $resistance $capacitance]
}
if {![dict exists $wire_rc horizontal] || ![dict exists $wire_rc vertical]} {
    stop "BUDGET_LAYERS ($route_layers) must name one horizontal and one vertical layer"
}

# L-shaped route
proc wire {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    set dx [expr {abs($x1 - $x0)}]
    set dy [expr {abs($y1 - $y0)}]
    lassign [dict get $::wire_rc horizontal] - rh ch
    lassign [dict get $::wire_rc vertical] - rv cv
    return [list [expr {$dx + $dy}] [expr {$rh * $dx + $rv * $dy}] [expr {$ch * $dx + $cv * $dy}]]
}

# ============================================================================
# Spares
# ============================================================================

set spares     [dict create]
set clusters   [dict create]
set spare_busy 0
set channel [open $spare_file]
while {[gets $channel line] >= 0} {
    if {[string trim $line] eq "" || [string match #* [string trim $line]]} {
        continue
    }
    if {[llength $line] != 6} {
        stop "unparsed line in $spare_file: $line"
    }
    lassign $line name master cluster
    if {$cluster eq "spare_reg"} {
        continue
    }
    if {![regexp {^(spare_[0-9]{2}_[0-9]{2})_([a-z0-9]+)$} $name -> prefix kind] || $prefix ne $cluster} {
        stop "unparsed spare name $name in $spare_file"
    }
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        stop "spare $name of $spare_file is not in $database"
    }
    if {[[$inst getMaster] getName] ne $master} {
        stop "spare $name is [[$inst getMaster] getName] in $database, $master in $spare_file"
    }
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            set free 0
        }
    }
    if {!$free && $kind ni {tielo sdff}} {
        incr spare_busy
    }
    dict set spares $name [dict create kind $kind master $master cluster $cluster \
                               place [centre $inst] free $free]
    dict set clusters $cluster kinds $kind $name
}
close $channel
if {[dict size $clusters] == 0} {
    stop "no grid cluster in $spare_file"
}
dict for {cluster content} $clusters {
    set x 0.0
    set y 0.0
    set names [dict values [dict get $content kinds]]
    foreach name $names {
        lassign [dict get $spares $name place] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    dict set clusters $cluster place [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
}

set spare_masters {}
set buffer ""
dict for {name spare} $spares {
    lappend spare_masters [dict get $spare master]
    if {[dict get $spare kind] eq "buf"} {
        set buffer [dict get $spare master]
    }
}
if {$buffer eq ""} {
    stop "no spare buffer in $spare_file"
}
read_cells $spare_masters
set buffer_cap   [pin_attribute $buffer A capacitance]
set buffer_limit [pin_attribute $buffer A max_transition]
set buffer_max   [pin_attribute $buffer Y max_capacitance]

# Output value, other pins low
proc function_value {master pin values} {
    set function [pin_attribute $master $pin function]
    set text [string map {* && + || & && | ||} $function]
    foreach {name value} $values {
        regsub -all "\\m$name\\M" $text $value text
    }
    regsub -all {\m[A-Z][A-Z0-9]*\M} $text 0 text
    return [expr $text]
}

# Check of the joining modes
dict for {kind modes} $merge_modes {
    set name ""
    dict for {cluster content} $clusters {
        if {[dict exists $content kinds $kind]} {
            set name [dict get $content kinds $kind]
            break
        }
    }
    if {$name eq ""} {
        stop "no spare $kind in $spare_file"
    }
    set master [dict get $spares $name master]
    foreach mode $modes {
        lassign $mode polarity_in polarity_out
        set groups [lrange $mode 2 end]
        set cases [expr {[llength $groups] == 1 ? {0 1} : {{0 0} {0 1} {1 0} {1 1}}}]
        foreach terms $cases {
            set values {}
            foreach group $groups term $terms {
                foreach pin $group {
                    lappend values $pin [expr {$polarity_in eq "T" ? $term : !$term}]
                }
            }
            set want [expr [join $terms " && "]]
            if {$polarity_out eq "F"} {
                set want [expr {!$want}]
            }
            if {[function_value $master [output_pin $master] $values] != $want} {
                stop "$master ($name) does not join [join $groups ,] from $polarity_in to $polarity_out"
            }
        }
    }
}

# ============================================================================
# Source flops
# ============================================================================

if {[llength [lsort -unique $sources]] != $source_count} {
    stop "[llength [lsort -unique $sources]] distinct source flops named, writes_waiting ORs $source_count"
}
set source_flops [dict create]
foreach register $sources {
    set inst [[block] findInst [odb_name $register]]
    if {$inst eq "NULL"} {
        stop "no source flop $register$flop_suffix in $database"
    }
    if {![[$inst getMaster] isSequential]} {
        stop "source $register$flop_suffix is [[$inst getMaster] getName], not a flop"
    }
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        stop "source flop $register$flop_suffix has no net on QN"
    }
    if {[clock_names $inst] ne $source_clock} {
        stop "source flop $register$flop_suffix is clocked by [clock_names $inst], not $source_clock"
    }
    set net   [$output getNet]
    set loads [net_loads $net]
    set scan  0
    foreach load $loads {
        if {[[$load getMTerm] getName] eq "SI"} {
            incr scan
        }
    }
    set qn [sta_pin $inst QN]
    dict set source_flops $register [dict create \
        inst $inst master [[$inst getMaster] getName] place [centre $inst] pin [pin_place $output] \
        net $net loads [llength $loads] scan $scan load [net_load $net] \
        arrival [pin_value $qn arrival_max max] slew [pin_value $qn slew_max max] \
        clock_slew [pin_value [sta_pin $inst CLK] slew_max max] \
        clock_arrival [get_property [sta_pin $inst CLK] arrival_max_rise] \
        slack [get_property $qn slack_max]]
}

read_cells [lmap flop [dict values $source_flops] {dict get $flop master}]

# Regions by single linkage
set names [dict keys $source_flops]
foreach name $names {
    set parent($name) $name
}
proc region_root {name} {
    while {$::parent($name) ne $name} {
        set name $::parent($name)
    }
    return $name
}
foreach first $names {
    foreach second $names {
        if {$first ne $second &&
            [distance [dict get $source_flops $first place] [dict get $source_flops $second place]] <= $region_link} {
            set parent([region_root $first]) [region_root $second]
        }
    }
}
set groups [dict create]
foreach name $names {
    dict lappend groups [region_root $name] $name
}
set ordered {}
dict for {root members} $groups {
    lappend ordered [list [llength $members] $members]
}
set ordered [lsort -integer -decreasing -index 0 $ordered]

set die [[block] getDieArea]
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
proc compass {place} {
    lassign $place x y
    set across [expr {$x < $::die_width / 3.0 ? "west" : ($x > 2.0 * $::die_width / 3.0 ? "east" : "centre")}]
    set up [expr {$y < $::die_height / 3.0 ? "south" : ($y > 2.0 * $::die_height / 3.0 ? "north" : "middle")}]
    return "$up $across"
}

set regions [dict create]
set number 0
foreach entry $ordered {
    set members [lindex $entry 1]
    set region R[incr number]
    set xs {}
    set ys {}
    foreach name $members {
        lassign [dict get $source_flops $name place] x y
        lappend xs $x
        lappend ys $y
        dict set source_flops $name region $region
    }
    set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    dict set regions $region [dict create members $members centre $centre \
        box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                  [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]]
}

say "ECO budget of the release 1.2 idle gate on $database at $corner"
say "parasitics extracted from the routed wires, spares from $spare_file"

title "Source flops"
say [format "%-46s %-6s %7s %7s  %-10s %5s %4s %7s %7s %8s" \
    flop region "x um" "y um" "QN net" loads scan "QN ps" "slew ps" "slack ps"]
foreach register $sources {
    set flop [dict get $source_flops $register]
    lassign [dict get $flop place] x y
    say [format "%-46s %-6s %7.2f %7.2f  %-10s %5d %4d %7.1f %7.1f %8.1f" \
        $register [dict get $flop region] $x $y [[dict get $flop net] getName] \
        [dict get $flop loads] [dict get $flop scan] [dict get $flop arrival] \
        [dict get $flop slew] [dict get $flop slack]]
}
say ""
say "All $source_count flops found, each [lsort -unique [lmap flop [dict values $source_flops] {dict get $flop master}]]\
on $source_clock with QN only."
say "QN ps is the latest arrival at SS, slack ps the worst slack of the paths the flop starts now."
say "Places are cell centres. Regions by single linkage: flops chained by steps of at most"
say [format "%.1f um (Manhattan, about one cluster pitch) share a region." $region_link]
say ""
say [format "%-6s %5s %9s %9s  %-24s  %s" region flops "centre x" "centre y" "box um" place]
dict for {region content} $regions {
    lassign [dict get $content centre] x y
    lassign [dict get $content box] x0 y0 x1 y1
    say [format "%-6s %5d %9.2f %9.2f  %-24s  %s" $region [llength [dict get $content members]] $x $y \
        [format "%.0f-%.0f x %.0f-%.0f" $x0 $x1 $y0 $y1] [compass [list $x $y]]]
}

# ============================================================================
# Read mux cone
# ============================================================================

set capture_inst [[block] findInst [odb_name $capture]]
if {$capture_inst eq "NULL"} {
    stop "no capture flop $capture$flop_suffix in $database: the insertion point cannot be traced"
}
if {[clock_names $capture_inst] ne $source_clock} {
    stop "capture flop $capture$flop_suffix is clocked by [clock_names $capture_inst], not $source_clock"
}
set capture_d [$capture_inst findITerm D]
if {$capture_d eq "NULL" || [$capture_d getNet] eq "NULL"} {
    stop "capture flop $capture$flop_suffix has no net on D"
}

# Cone behind D
set cone_cells  {}
set startpoints [dict create]
set queue       [list [$capture_d getNet]]
set visited     [dict create]
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $visited [$net getName]]} {
        continue
    }
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            dict set startpoints [$net getName] [list port [$bterm getName] ""]
        }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
        dict set startpoints [$net getName] [list flop [$inst getName] [[$driver getMTerm] getName]]
        continue
    }
    if {$inst ni $cone_cells} {
        lappend cone_cells $inst
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" &&
            [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend queue [$iterm getNet]
        }
    }
}
set cone_masters {}
foreach inst $cone_cells {
    lappend cone_masters [[$inst getMaster] getName]
}
read_cells $cone_masters

set mux_driver [net_driver [$capture_d getNet]]
if {$mux_driver eq "" || [lsearch -exact $cone_cells [$mux_driver getInst]] < 0} {
    stop "D of $capture$flop_suffix is not driven by a cell: no read mux to gate"
}
set mux        [$mux_driver getInst]
set mux_master [[$mux getMaster] getName]
set mux_output [[$mux_driver getMTerm] getName]
set mux_function [pin_attribute $mux_master $mux_output function]

# Arms of the read mux
set terms {}
foreach term [split [string map {" " ""} $mux_function] +] {
    set term [string trim $term ()]
    if {![regexp {^[A-Za-z0-9_]+(\*[A-Za-z0-9_]+)*$} $term]} {
        stop "the read mux [$mux getName] ($mux_master) is not a sum of products: $mux_function"
    }
    lappend terms [split $term *]
}

# Fan-in in evaluation order
proc fan_in {nets} {
    set order {}
    set variables {}
    set seen [dict create]
    set stack {}
    foreach net $nets {
        lappend stack [list $net 0]
    }
    while {[llength $stack] > 0} {
        lassign [lindex $stack end] net expanded
        set stack [lrange $stack 0 end-1]
        set name [$net getName]
        if {$expanded} {
            lappend order [$net getName]
            continue
        }
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        if {[dict exists $::startpoints $name]} {
            lappend variables $name
            continue
        }
        lappend stack [list $net 1]
        set driver [net_driver $net]
        if {$driver eq ""} {
            stop "net $name in the read mux cone has no driver"
        }
        set inst [$driver getInst]
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" &&
                [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend stack [list [$iterm getNet] 0]
            }
        }
    }
    return [list $order $variables]
}

# Addresses an arm decodes
proc term_addresses {pins} {
    set nets {}
    foreach pin $pins {
        lappend nets [[$::mux findITerm $pin] getNet]
    }
    lassign [fan_in $nets] order variables
    set address_bits [dict create]
    foreach name $variables {
        lassign [dict get $::startpoints $name] type inst pin
        set register [shown $inst]
        if {$type eq "flop" && [regexp "^[string map {. \\.} $::address_flops]\\\[(\[0-9\]+)\\\]" $register -> bit]} {
            dict set address_bits $name [list $bit [expr {$pin eq "QN"}]]
        }
    }
    if {[dict size $address_bits] == 0} {
        return any
    }
    if {[llength $variables] > $::arm_flop_limit} {
        stop "the arm [join $pins *] of [$::mux getName] depends on [llength $variables] flops, more than\
$::arm_flop_limit to try"
    }
    set index [dict create]
    foreach name [concat $variables $order] {
        dict set index $name [dict size $index]
    }
    set body ""
    foreach name $order {
        set net    [[block] findNet $name]
        set driver [net_driver $net]
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        set text   [pin_attribute $master [[$driver getMTerm] getName] function]
        set tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+&|^()]|\s+} $text]
        if {[join $tokens ""] ne $text} {
            stop "cannot read the function '$text' of $master"
        }
        set expression ""
        foreach token $tokens {
            if {[regexp {^[A-Za-z_]} $token]} {
                set iterm [$inst findITerm $token]
                if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                    stop "pin $token of [$inst getName] ($master) is not connected"
                }
                append expression "\$v([dict get $index [[$iterm getNet] getName]])"
            } else {
                append expression [string map {* && + || & && | ||} $token]
            }
        }
        append body "set v([dict get $index $name]) \[expr {$expression}\]\n"
    }
    set product {}
    foreach net $nets {
        lappend product "\$v([dict get $index [$net getName]])"
    }
    append body "return \[expr {[join $product { && }]}\]"
    set evaluate [list {} "upvar 1 v v\n$body"]

    set active {}
    set count [llength $variables]
    for {set mask 0} {$mask < (1 << $count)} {incr mask} {
        set address 0
        for {set bit 0} {$bit < $count} {incr bit} {
            set value [expr {($mask >> $bit) & 1}]
            set v($bit) $value
            set name [lindex $variables $bit]
            if {[dict exists $address_bits $name]} {
                lassign [dict get $address_bits $name] position inverted
                set address [expr {$address | (($value ^ $inverted) << $position)}]
            }
        }
        if {[apply $evaluate]} {
            dict set active $address 1
        }
    }
    return [lsort -integer [dict keys $active]]
}

set arms {}
set status_arm ""
foreach term $terms {
    set addresses [term_addresses $term]
    lappend arms [list $term $addresses]
    if {$addresses eq $status_address} {
        if {$status_arm ne ""} {
            stop "two arms of the read mux [$mux getName] are active at address $status_address alone"
        }
        set status_arm $term
    }
}

# Candidate pins
set candidates {}
foreach pin $status_arm {
    set iterm  [$mux findITerm $pin]
    set net    [$iterm getNet]
    set driver [net_driver $net]
    if {$driver eq "" || [llength [net_loads $net]] != 1 || [llength [$net getBTerms]] > 0} {
        continue
    }
    lappend candidates [dict create pin $pin iterm $iterm net $net driver $driver \
                            driver_inst [$driver getInst] driver_place [pin_place $driver] \
                            mux_place [pin_place $iterm]]
}
if {$status_arm eq "" || [llength $candidates] == 0} {
    title "Read mux cone"
    foreach arm $arms {
        say "  arm [join [lindex $arm 0] *] active at addresses [lindex $arm 1]"
    }
    stop "no arm of the read mux [$mux getName] ($mux_function) is active at address $status_address alone\
with a pin on a net of its own: the insertion point is not found"
}

# Arm of each cone cell
set cell_arms [dict create]
foreach term $terms {
    set nets {}
    foreach pin $term {
        lappend nets [[$mux findITerm $pin] getNet]
    }
    foreach name [lindex [fan_in $nets] 0] {
        dict lappend cell_arms [[[net_driver [[block] findNet $name]] getInst] getName] [join $term *]
    }
}

title "Read mux cone of $capture (setup at $corner)"
lassign [centre $capture_inst] x y
say [format "capture flop %s (%s) at (%.2f, %.2f), D net %s, clock %s" $capture$flop_suffix \
    [[$capture_inst getMaster] getName] $x $y [[$capture_d getNet] getName] $source_clock]
say "[llength $cone_cells] combinational cells back to [dict size $startpoints] flops and ports:"
say [format "  %-14s %-22s %7s %7s  %s" cell master "x um" "y um" "arm of the mux"]
foreach inst $cone_cells {
    lassign [centre $inst] x y
    set arm -
    if {$inst eq $mux} {
        set arm mux
    } elseif {[dict exists $cell_arms [$inst getName]]} {
        set arm [join [lsort -unique [dict get $cell_arms [$inst getName]]] ", "]
    }
    say [format "  %-14s %-22s %7.2f %7.2f  %s" [shown [$inst getName]] [[$inst getMaster] getName] $x $y $arm]
}
say ""
say "read mux [$mux getName] ($mux_master), $mux_output = $mux_function"
say "active at address, trying every value of the flops behind each arm:"
foreach arm $arms {
    lassign $arm term addresses
    set flops {}
    set nets {}
    foreach pin $term {
        lappend nets [[$mux findITerm $pin] getNet]
    }
    foreach name [lindex [fan_in $nets] 1] {
        lappend flops [shown [lindex [dict get $startpoints $name] 1]]
    }
    set note [expr {$term eq $status_arm ? "  STATUS arm" : ""}]
    say [format "  %-14s %-10s%s" [join $term *] [join $addresses ,] $note]
    set groups [dict create]
    foreach flop $flops {
        regsub {\[[0-9]+\]\$_DFF_P_$} $flop {} register
        regsub {\$_DFF_P_$} $register {} register
        dict incr groups $register
    }
    dict for {register count} $groups {
        say [format "      %s (%d)" $register $count]
    }
}

# ============================================================================
# Insertion point slack
# ============================================================================

# Worst paths through a mux pin into D, by path group. The required time at
# the pin is D's less the path's delay from the pin, because the timer's
# required time at an inner point of a path other than the worst can differ.
# New paths from the source flops take the core clock group's time less its
# reconvergence credit, which depends on the launch flop.
proc pin_paths {candidate} {
    set mux_pin [sta_pin $::mux [dict get $candidate pin]]
    set driver  [dict get $candidate driver]
    set driver_name "[shown [[$driver getInst] getName]]/[[$driver getMTerm] getName]"
    set mux_name    "[shown [$::mux getName]]/[dict get $candidate pin]"
    set d_name      "[shown [$::capture_inst getName]]/D"
    set paths {}
    set source_required ""
    foreach end [find_timing_paths -through $mux_pin -to [sta_pin $::capture_inst D] -path_delay max \
                     -group_path_count 20 -endpoint_path_count 20] {
        set points [dict create]
        set before ""
        set driver_input ""
        foreach point [$end points] {
            set name [get_full_name [$point pin]]
            if {$name eq $driver_name} {
                set driver_input $before
            }
            dict set points $name [expr {[$point arrival] * 1e12}]
            set before [dict get $points $name]
        }
        foreach name [list $driver_name $mux_name $d_name] {
            if {![dict exists $points $name]} {
                stop "the path through $mux_name has no point at $name"
            }
        }
        set group    [$end path_group_name]
        set launch   [get_name [$end source_clk]]
        set arrival  [dict get $points $mux_name]
        set to_d     [expr {[dict get $points $d_name] - $arrival}]
        set at_d     [expr {[$end data_required_time] * 1e12}]
        set crpr     [expr {[$end crpr] * 1e12}]
        set path [dict create group $group launch $launch slack [expr {[$end slack] * 1e12}] \
                      start [shown [get_full_name [$end startpoint]]] \
                      driver_arrival [dict get $points $driver_name] driver_input $driver_input arrival $arrival \
                      required [expr {$at_d - $to_d}] crpr $crpr to_d $to_d at_d $at_d \
                      capture [expr {[$end target_clk_arrival] * 1e12}] setup [expr {[$end margin] * 1e12}] \
                      period [expr {[$end target_clk_time] * 1e12}]]
        if {![dict exists $paths $group] || [dict get $path slack] < [dict get $paths $group slack]} {
            dict set paths $group $path
        }
        if {$launch eq $::source_clock && ![$end is_path_delay]} {
            set value [expr {$at_d - $crpr - $to_d}]
            if {$source_required eq "" || $value < [lindex $source_required 0]} {
                set source_required [list $value $path]
            }
        }
    }
    if {$source_required eq ""} {
        stop "no $::source_clock path through $mux_name into $d_name to take a required time from"
    }
    return [list $paths $source_required]
}

set mux_load [net_load [$mux_driver getNet]]
set index 0
foreach candidate $candidates {
    lassign [pin_paths $candidate] paths source_required
    set net [dict get $candidate net]
    set mux_pin [sta_pin $mux [dict get $candidate pin]]
    set driver_inst [dict get $candidate driver_inst]
    set driver_master [[$driver_inst getMaster] getName]
    set driver_pin [[dict get $candidate driver] getMTerm]
    set inputs {}
    foreach pin [arc_inputs $driver_master [$driver_pin getName]] {
        set iterm [$driver_inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend inputs $pin
        }
    }
    set input_slew 0.0
    foreach pin $inputs {
        set input_slew [expr {max($input_slew, [pin_value [sta_pin $driver_inst $pin] slew_max max])}]
    }
    set driver_sta [sta_pin $driver_inst [$driver_pin getName]]
    lset candidates $index [dict merge $candidate [dict create \
        paths $paths source_required $source_required load [net_load $net] \
        driver_master $driver_master driver_output [$driver_pin getName] \
        driver_inputs $inputs driver_input_slew $input_slew \
        driver_slew [pin_value $driver_sta slew_max max] \
        mux_slew [pin_value $mux_pin slew_max max] slack [get_property $mux_pin slack_max]]]
    incr index
}

say ""
say "insertion candidates: pins of the STATUS arm on nets with no other load"
say [format "  %-4s %-10s %-28s %-15s %-15s %6s %7s %9s" pin net driver "driver at" "mux pin at" "um" "net fF" "slack ps"]
foreach candidate $candidates {
    set driver_inst [dict get $candidate driver_inst]
    say [format "  %-4s %-10s %-28s %-15s %-15s %6.1f %7.2f %9.1f" [dict get $candidate pin] \
        [[dict get $candidate net] getName] \
        "[shown [$driver_inst getName]] [dict get $candidate driver_master]" \
        [place_text [dict get $candidate driver_place]] [place_text [dict get $candidate mux_place]] \
        [distance [dict get $candidate driver_place] [dict get $candidate mux_place]] \
        [dict get $candidate load] [dict get $candidate slack]]
    dict for {group path} [dict get $candidate paths] {
        say [format "       group %-11s from %-46s slack %7.1f ps" $group [dict get $path start] [dict get $path slack]]
    }
}

# ============================================================================
# Planning
# ============================================================================

# ~writes_waiting is the AND of the 18 QN values, so a plan is one AND of
# those and the STATUS term: each region, then the regions, then the gate
# with the STATUS term. A join takes, of the earliest terms of one polarity,
# the pair and nearby spare giving the earliest output into the join load
# (about one input and 5 um of wire). The gate takes the cluster where the
# mux pin sees its inputs earliest, legs routed with repeaters.

proc clusters_near {place count} {
    set ranked {}
    dict for {cluster content} $::clusters {
        lappend ranked [list [distance $place [dict get $content place]] $cluster]
    }
    set names {}
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {
        lappend names [lindex $entry 1]
    }
    return $names
}

proc free_spare {cluster kind} {
    if {![dict exists $::clusters $cluster kinds $kind]} {
        return ""
    }
    set name [dict get $::clusters $cluster kinds $kind]
    if {[dict exists $::taken $name] || ![dict get $::spares $name free]} {
        return ""
    }
    return $name
}

proc mode_for {kind polarity} {
    foreach mode [dict get $::merge_modes $kind] {
        if {[lindex $mode 0] eq $polarity} {
            return $mode
        }
    }
    return ""
}

proc new_signal {content} {
    set id [dict size $::signals]
    dict set ::signals $id $content
    return $id
}

proc group_cap {master group} {
    set cap 0.0
    foreach pin $group {
        set cap [expr {$cap + [pin_attribute $master $pin capacitance]}]
    }
    return $cap
}

proc group_limit {master group} {
    set limit 1e30
    foreach pin $group {
        set limit [expr {min($limit, [pin_attribute $master $pin max_transition])}]
    }
    return $limit
}

# Ready is a signal's arrival at its driver's inputs; the STATUS term's is
# moved by the difference of its required time to the source flops', so
# that one required time serves every term.
proc reach {id place pin_cap} {
    set signal [dict get $::signals $id]
    lassign [wire [dict get $signal place] $place] length resistance capacitance
    lassign [drive [dict get $signal driver] [expr {$capacitance + $pin_cap}]] delay transition
    set elmore [expr {$resistance * ($capacitance / 2.0 + $pin_cap)}]
    return [list [expr {[dict get $signal ready] + $::derate * ($delay + $elmore)}] \
                 [expr {sqrt($transition ** 2 + (log(9.0) * $elmore) ** 2)}]]
}

proc spare_driver {name pins slew} {
    set master [dict get $::spares $name master]
    set output [output_pin $master]
    return [dict create type spare name $name master $master output $output pins $pins slew $slew \
                max_load [pin_attribute $master $output max_capacitance]]
}

proc join_estimate {name mode inputs} {
    set spare  [dict get $::spares $name]
    set master [dict get $spare master]
    set ready 0.0
    set slew  0.0
    set pins  {}
    foreach input $inputs group [lrange $mode 2 end] {
        lassign [reach $input [dict get $spare place] [group_cap $master $group]] arrival at_pin
        set ready [expr {max($ready, $arrival)}]
        set slew  [expr {max($slew, $at_pin)}]
        lappend pins {*}$group
    }
    lassign [drive [spare_driver $name $pins $slew] $::join_load] delay
    return [list [expr {$ready + $::derate * $delay}] $ready $slew]
}

proc add_gate {name mode inputs stage ready slew} {
    dict set ::taken $name 1
    set pins {}
    foreach group [lrange $mode 2 end] {
        lappend pins {*}$group
    }
    set output [new_signal [dict create polarity [lindex $mode 1] place [dict get $::spares $name place] \
        label "$name/[output_pin [dict get $::spares $name master]]" ready $ready \
        driver [spare_driver $name $pins $slew]]]
    lappend ::gates [dict create name $name mode $mode inputs $inputs output $output stage $stage]
    return $output
}

proc invert {id stage} {
    set best ""
    foreach cluster [clusters_near [dict get $::signals $id place] $::cluster_window] {
        set name [free_spare $cluster inv]
        if {$name eq ""} {
            continue
        }
        set mode [mode_for inv F]
        lassign [join_estimate $name $mode [list $id]] score ready slew
        if {$best eq "" || $score < [lindex $best 0]} {
            set best [list $score $name $mode $ready $slew]
        }
    }
    if {$best eq ""} {
        stop "no free inverter near [place_text [dict get $::signals $id place]]"
    }
    lassign $best score name mode ready slew
    return [add_gate $name $mode [list $id] $stage $ready $slew]
}

proc merge {ids stage} {
    set live $ids
    while {[llength $live] > 1} {
        set best ""
        foreach polarity {T F} {
            set ranked {}
            foreach id $live {
                if {[dict get $::signals $id polarity] eq $polarity} {
                    lappend ranked [list [dict get $::signals $id ready] $id]
                }
            }
            set group {}
            foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$::pair_window - 1}]] {
                lappend group [lindex $entry 1]
            }
            foreach first $group {
                foreach second $group {
                    if {$first >= $second} {
                        continue
                    }
                    lassign [dict get $::signals $first place] x0 y0
                    lassign [dict get $::signals $second place] x1 y1
                    set middle [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
                    foreach cluster [clusters_near $middle $::cluster_window] {
                        foreach kind [dict get $::merge_order $polarity] {
                            set name [free_spare $cluster $kind]
                            if {$name eq ""} {
                                continue
                            }
                            set mode [mode_for $kind $polarity]
                            lassign [join_estimate $name $mode [list $first $second]] score ready slew
                            if {$best eq "" || $score < [lindex $best 0]} {
                                set best [list $score $name $mode [list $first $second] $ready $slew]
                            }
                        }
                    }
                }
            }
        }
        if {$best eq ""} {
            foreach id $live {
                if {[dict get $::signals $id polarity] eq "F"} {
                    set inverted $id
                }
            }
            set live [concat [lsearch -all -inline -not -exact $live $inverted] [invert $inverted $stage]]
            continue
        }
        lassign $best score name mode inputs ready slew
        set output [add_gate $name $mode $inputs $stage $ready $slew]
        set live [concat [lsearch -all -inline -not -regexp $live "^([join $inputs |])\$"] $output]
    }
    return [lindex $live 0]
}

# ============================================================================
# Timing of a plan
# ============================================================================

# Delay, output transition and driven load of a driver. A spare is timed
# from its Liberty; an existing driver keeps the timer's arrival and slew
# and moves by the Liberty difference of its new load.
proc drive {driver load} {
    set master [dict get $driver master]
    set output [dict get $driver output]
    set delay ""
    set transition ""
    if {[dict get $driver type] eq "spare"} {
        foreach pin [dict get $driver pins] {
            lassign [arc_timing $master $pin $output [dict get $driver slew] $load] d t
            if {$delay eq "" || $d > $delay} {
                set delay $d
            }
            if {$transition eq "" || $t > $transition} {
                set transition $t
            }
        }
        return [list $delay $transition $load]
    }
    set before [dict get $driver base]
    set after [expr {[dict get $driver keep] ? $before + $load : $load}]
    foreach pin [dict get $driver pins] {
        lassign [arc_timing $master $pin $output [dict get $driver slew] $before] d0 t0
        lassign [arc_timing $master $pin $output [dict get $driver slew] $after] d1 t1
        if {$delay eq "" || $d1 - $d0 > $delay} {
            set delay [expr {$d1 - $d0}]
        }
        if {$transition eq "" || $t1 - $t0 > $transition} {
            set transition [expr {$t1 - $t0}]
        }
    }
    return [list $delay [expr {[dict get $driver output_slew] + $transition}] $after]
}

# A connection takes free BUFx4 spares within the detour of its box, each
# nearer the load, as repeaters: the fewest whose delay is within the
# repeater gain of the fastest route, with every transition and load within
# its limit. A dry run takes no spare.
proc connect {driver start end load_cap load_limit {dry 0}} {
    set total [distance $start $end]
    lassign $start x0 y0
    lassign $end x1 y1
    set low_x  [expr {min($x0, $x1) - $::detour}]
    set high_x [expr {max($x0, $x1) + $::detour}]
    set low_y  [expr {min($y0, $y1) - $::detour}]
    set high_y [expr {max($y0, $y1) + $::detour}]
    set candidates {}
    dict for {cluster content} $::clusters {
        set name [free_spare $cluster buf]
        if {$name eq ""} {
            continue
        }
        lassign [set place [dict get $::spares $name place]] x y
        if {$x < $low_x || $x > $high_x || $y < $low_y || $y > $high_y} {
            continue
        }
        set left [distance $place $end]
        if {$left < $total} {
            lappend candidates [list $left $name $place]
        }
    }
    set nodes [list [list $total start $start]]
    lappend nodes {*}[lsort -real -decreasing -index 0 $candidates]
    lappend nodes [list 0.0 end $end]
    set count [llength $nodes]

    foreach strict {1 0} {
        array unset labels
        set labels(0) [dict create 0 [dict create arrival 0.0 slew [dict get $driver slew] worst 0.0 \
                                          over 0 path {} first {}]]
        for {set from 0} {$from < $count - 1} {incr from} {
            if {![info exists labels($from)]} {
                continue
            }
            lassign [lindex $nodes $from] from_left from_name from_place
            dict for {repeaters label} $labels($from) {
                if {$from == 0} {
                    set source   $driver
                    set max_load [dict get $driver max_load]
                } else {
                    set source   [dict create type spare master $::buffer output Y pins A slew [dict get $label slew]]
                    set max_load $::buffer_max
                }
                for {set to [expr {$from + 1}]} {$to < $count} {incr to} {
                    lassign [lindex $nodes $to] to_left to_name to_place
                    if {$to_name ne "end" && $to_left >= $from_left} {
                        continue
                    }
                    lassign [wire $from_place $to_place] length resistance capacitance
                    if {$to_name eq "end"} {
                        set pin_cap $load_cap
                        set limit   $load_limit
                    } else {
                        set pin_cap $::buffer_cap
                        set limit   $::buffer_limit
                    }
                    lassign [drive $source [expr {$capacitance + $pin_cap}]] delay transition driven
                    set elmore [expr {$resistance * ($capacitance / 2.0 + $pin_cap)}]
                    set slew [expr {sqrt($transition ** 2 + (log(9.0) * $elmore) ** 2)}]
                    set over [expr {[dict get $label over] || $slew > $limit || $driven > $max_load}]
                    if {$strict && $over} {
                        continue
                    }
                    set count_to [expr {$to_name eq "end" ? $repeaters : $repeaters + 1}]
                    set arrival [expr {[dict get $label arrival] + $::derate * ($delay + $elmore)}]
                    if {[info exists labels($to)] && [dict exists $labels($to) $count_to] &&
                        [dict get $labels($to) $count_to arrival] <= $arrival} {
                        continue
                    }
                    set step [dict create to $to_name length $length delay [expr {$::derate * $delay}] \
                                  wire [expr {$::derate * $elmore}] load [expr {$capacitance + $pin_cap}] \
                                  transition $transition slew $slew]
                    set first [expr {$from == 0 ? $step : [dict get $label first]}]
                    dict set labels($to) $count_to [dict create arrival $arrival slew $slew \
                        worst [expr {max([dict get $label worst], $slew)}] over $over \
                        path [concat [dict get $label path] [list $step]] first $first]
                }
            }
        }
        set last [expr {$count - 1}]
        if {![info exists labels($last)]} {
            continue
        }
        set fastest ""
        dict for {repeaters label} $labels($last) {
            if {$fastest eq "" || [dict get $label arrival] < $fastest} {
                set fastest [dict get $label arrival]
            }
        }
        foreach repeaters [lsort -integer [dict keys $labels($last)]] {
            set label [dict get $labels($last) $repeaters]
            if {[dict get $label arrival] <= $fastest + $::repeater_gain} {
                break
            }
        }
        set names {}
        set lengths {}
        foreach step [dict get $label path] {
            if {[dict get $step to] ne "end"} {
                lappend names [dict get $step to]
                if {!$dry} {
                    dict set ::taken [dict get $step to] 1
                }
            }
            lappend lengths [dict get $step length]
        }
        return [dict create delay [dict get $label arrival] slew [dict get $label slew] \
                    worst [dict get $label worst] ok [expr {![dict get $label over]}] \
                    repeaters $names lengths $lengths length [tcl::mathop::+ {*}$lengths] \
                    first [dict get $label first] steps [dict get $label path] limit $load_limit]
    }
    stop "no route from [place_text $start] to [place_text $end]"
}

# Placement of the gate
proc place_gate {waiting status candidate} {
    set mux_pin [dict get $candidate pin]
    set mux_cap   [pin_attribute $::mux_master $mux_pin capacitance]
    set mux_limit [pin_attribute $::mux_master $mux_pin max_transition]
    set places [list [dict get $::signals $waiting place] [dict get $::signals $status place] \
                    [dict get $candidate mux_place]]
    set xs [lmap place $places {lindex $place 0}]
    set ys [lmap place $places {lindex $place 1}]
    set best ""
    dict for {cluster content} $::clusters {
        lassign [dict get $content place] x y
        if {$x < [tcl::mathfunc::min {*}$xs] - $::detour || $x > [tcl::mathfunc::max {*}$xs] + $::detour ||
            $y < [tcl::mathfunc::min {*}$ys] - $::detour || $y > [tcl::mathfunc::max {*}$ys] + $::detour} {
            continue
        }
        foreach kind [dict get $::merge_order T] {
            set name [free_spare $cluster $kind]
            if {$name eq ""} {
                continue
            }
            set mode [mode_for $kind T]
            set master [dict get $::spares $name master]
            set ready 0.0
            set slew 0.0
            foreach input [list $waiting $status] group [lrange $mode 2 end] {
                set signal [dict get $::signals $input]
                set link [connect [dict get $signal driver] [dict get $signal place] [dict get $::spares $name place] \
                              [group_cap $master $group] [group_limit $master $group] 1]
                set ready [expr {max($ready, [dict get $signal ready] + [dict get $link delay])}]
                set slew  [expr {max($slew, [dict get $link slew])}]
            }
            set pins [concat {*}[lrange $mode 2 end]]
            set link [connect [spare_driver $name $pins $slew] [dict get $::spares $name place] \
                          [dict get $candidate mux_place] $mux_cap $mux_limit 1]
            set score [expr {$ready + [dict get $link delay]}]
            if {$best eq "" || $score < [lindex $best 0]} {
                set best [list $score $name $mode $ready $slew]
            }
        }
    }
    if {$best eq ""} {
        stop "no free AND-type spare between the terms and the mux pin [place_text [dict get $candidate mux_place]]"
    }
    lassign $best score name mode ready slew
    return [add_gate $name $mode [list $waiting $status] gate $ready $slew]
}

# One plan per candidate
proc plan_variant {candidate} {
    set ::taken   [dict create]
    set ::signals [dict create]
    set ::gates   {}
    lassign [dict get $candidate source_required] source_required

    set roots {}
    dict for {region content} $::regions {
        set ids {}
        foreach register [dict get $content members] {
            set flop [dict get $::source_flops $register]
            lappend ids [new_signal [dict create polarity T place [dict get $flop pin] label $register \
                source $register ready [dict get $flop arrival] \
                arrivals [dict create $register [dict get $flop arrival]] \
                driver [dict create type existing master [dict get $flop master] output QN pins CLK \
                    slew [dict get $flop clock_slew] output_slew [dict get $flop slew] \
                    base [dict get $flop load] keep 1 \
                    max_load [pin_attribute [dict get $flop master] QN max_capacitance]]]]
        }
        lappend roots [merge $ids "region $region"]
    }
    set waiting [merge $roots combine]
    if {[dict get $::signals $waiting polarity] eq "F"} {
        set waiting [invert $waiting combine]
    }

    set arrivals [dict create]
    set required [dict create]
    set ready ""
    dict for {group path} [dict get $candidate paths] {
        dict set arrivals "STATUS $group" [dict get $path driver_arrival]
        dict set required "STATUS $group" [dict get $path required]
        set moved [expr {[dict get $path driver_arrival] - [dict get $path required] + $source_required}]
        if {$ready eq "" || $moved > $ready} {
            set ready $moved
        }
    }
    set status [new_signal [dict create polarity T place [dict get $candidate driver_place] \
        label "[shown [[dict get $candidate driver_inst] getName]]/[dict get $candidate driver_output]" \
        status 1 ready $ready arrivals $arrivals \
        driver [dict create type existing master [dict get $candidate driver_master] \
            output [dict get $candidate driver_output] pins [dict get $candidate driver_inputs] \
            slew [dict get $candidate driver_input_slew] output_slew [dict get $candidate driver_slew] \
            base [dict get $candidate load] keep 0 \
            max_load [pin_attribute [dict get $candidate driver_master] [dict get $candidate driver_output] \
                          max_capacitance]]]]
    set gate_output [place_gate $waiting $status $candidate]

    # Timing with repeaters
    set ::taken [dict create]
    foreach gate $::gates {
        dict set ::taken [dict get $gate name] 1
    }
    dict for {id signal} $::signals {
        if {[dict exists $signal source]} {
            dict set required [dict get $signal source] $source_required
        }
    }
    set connections {}
    foreach gate $::gates {
        set name   [dict get $gate name]
        set master [dict get $::spares $name master]
        set arrivals [dict create]
        set slew 0.0
        foreach input [dict get $gate inputs] group [lrange [dict get $gate mode] 2 end] {
            set signal [dict get $::signals $input]
            set link [connect [dict get $signal driver] [dict get $signal place] [dict get $::spares $name place] \
                          [group_cap $master $group] [group_limit $master $group]]
            lappend connections [dict create from $input to "$name/[join $group +]" link $link]
            dict for {key arrival} [dict get $signal arrivals] {
                dict set arrivals $key [expr {$arrival + [dict get $link delay]}]
            }
            set slew [expr {max($slew, [dict get $link slew])}]
        }
        dict set ::signals [dict get $gate output] arrivals $arrivals
        dict set ::signals [dict get $gate output] driver slew $slew
    }

    set signal  [dict get $::signals $gate_output]
    set mux_pin [dict get $candidate pin]
    set link [connect [dict get $signal driver] [dict get $signal place] [dict get $candidate mux_place] \
                  [pin_attribute $::mux_master $mux_pin capacitance] \
                  [pin_attribute $::mux_master $mux_pin max_transition]]
    lappend connections [dict create from $gate_output to "[shown [$::mux getName]]/$mux_pin" link $link]

    # Mux arc at the new slew
    lassign [arc_timing $::mux_master $mux_pin $::mux_output [dict get $candidate mux_slew] $::mux_load] old_delay
    lassign [arc_timing $::mux_master $mux_pin $::mux_output [dict get $link slew] $::mux_load] new_delay
    set mux_change [expr {$::derate * ($new_delay - $old_delay)}]

    set slacks [dict create]
    dict for {key arrival} [dict get $signal arrivals] {
        set at_pin [expr {$arrival + [dict get $link delay]}]
        dict set slacks $key [list [expr {[dict get $required $key] - $at_pin - $mux_change}] $at_pin \
                                  [dict get $required $key]]
    }
    return [dict create candidate $candidate gates $::gates signals $::signals connections $connections \
                slacks $slacks mux_change $mux_change taken $::taken output $gate_output \
                waiting $waiting status $status]
}

# ============================================================================
# Plans
# ============================================================================

proc variant_figures {variant} {
    set worst_slack ""
    dict for {key entry} [dict get $variant slacks] {
        set slack [lindex $entry 0]
        if {$worst_slack eq "" || $slack < $worst_slack} {
            set worst_slack $slack
        }
    }
    set worst_slew 0.0
    set over 0
    set repeaters 0
    set new_wire 0.0
    foreach connection [dict get $variant connections] {
        set link [dict get $connection link]
        set new_wire [expr {$new_wire + [dict get $link length]}]
        set worst_slew [expr {max($worst_slew, [dict get $link worst])}]
        incr over [expr {![dict get $link ok]}]
        incr repeaters [llength [dict get $link repeaters]]
    }
    set used [dict keys [dict get $variant taken]]
    set clusters {}
    foreach name $used {
        lappend clusters [dict get $::spares $name cluster]
    }
    set gate [dict get [lindex [dict get $variant gates] end] name]
    return [dict create slack $worst_slack slew $worst_slew over $over repeaters $repeaters \
                spares [llength $used] clusters [lsort -unique $clusters] gate $gate wire $new_wire]
}

# Function check of a plan
proc check_plan {variant} {
    set signals [dict get $variant signals]
    set inputs {}
    dict for {id signal} $signals {
        if {[dict exists $signal source] || [dict exists $signal status]} {
            lappend inputs $id
        }
    }
    set cases [list [lrepeat [llength $inputs] 1]]
    for {set first 0} {$first < [llength $inputs]} {incr first} {
        for {set second $first} {$second < [llength $inputs]} {incr second} {
            set case [lrepeat [llength $inputs] 1]
            lset case $first 0
            lset case $second 0
            lappend cases $case
        }
    }
    expr {srand(1)}
    for {set draw 0} {$draw < 200} {incr draw} {
        lappend cases [lmap id $inputs {expr {rand() < 0.9 ? 1 : 0}}]
    }
    foreach case $cases {
        set values [dict create]
        foreach id $inputs value $case {
            dict set values $id $value
        }
        foreach gate [dict get $variant gates] {
            set master [dict get $::spares [dict get $gate name] master]
            set pins {}
            foreach input [dict get $gate inputs] group [lrange [dict get $gate mode] 2 end] {
                foreach pin $group {
                    lappend pins $pin [dict get $values $input]
                }
            }
            dict set values [dict get $gate output] [function_value $master [output_pin $master] $pins]
        }
        set want [expr [join $case " && "]]
        if {[dict get $values [dict get $variant output]] != $want} {
            stop "the plan on [dict get $variant candidate pin] gives [dict get $values [dict get $variant output]]\
where status & ~writes_waiting is $want"
        }
    }
    return [llength $cases]
}

set variants {}
foreach candidate $candidates {
    set variant [plan_variant $candidate]
    set checked [check_plan $variant]
    lappend variants [dict merge $variant [dict create figures [variant_figures $variant] checked $checked]]
}

# Of the plans within every limit and within the slack window of the best,
# the one with the least new wire, as a metal change pays for wire in tracks.
set best_over  ""
set best_slack ""
foreach variant $variants {
    set figures [dict get $variant figures]
    if {$best_over eq "" || [dict get $figures over] < $best_over} {
        set best_over [dict get $figures over]
        set best_slack ""
    }
    if {[dict get $figures over] == $best_over &&
        ($best_slack eq "" || [dict get $figures slack] > $best_slack)} {
        set best_slack [dict get $figures slack]
    }
}
set chosen_index ""
set index 0
foreach variant $variants {
    set figures [dict get $variant figures]
    if {[dict get $figures over] == $best_over && [dict get $figures slack] >= $best_slack - $slack_window} {
        if {$chosen_index eq "" ||
            [dict get $figures wire] < [dict get [lindex $variants $chosen_index] figures wire]} {
            set chosen_index $index
        }
    }
    incr index
}
set chosen [lindex $variants $chosen_index]

title "Plans"
say "One plan for each candidate net, the gate where the mux pin sees its inputs earliest:"
say [format "  %-4s %-10s %-18s %-15s %6s %9s %8s %11s %9s %9s" pin net gate "gate at" spares repeaters \
    "wire um" "worst tr ps" "slack ps" clusters]
set index 0
foreach variant $variants {
    set figures [dict get $variant figures]
    set candidate [dict get $variant candidate]
    set gate [dict get $figures gate]
    say [format "  %-4s %-10s %-18s %-15s %6d %9d %8.1f %11.1f %9.1f %9d%s" [dict get $candidate pin] \
        [[dict get $candidate net] getName] $gate [place_text [dict get $spares $gate place]] \
        [dict get $figures spares] [dict get $figures repeaters] [dict get $figures wire] [dict get $figures slew] \
        [dict get $figures slack] [llength [dict get $figures clusters]] \
        [expr {$index == $chosen_index ? "  chosen" : ""}]]
    incr index
}
say [format "chosen: within every limit, within %.0f ps of the best worst slack, least new wire" $slack_window]

# ============================================================================
# Chosen plan
# ============================================================================

set candidate [dict get $chosen candidate]
set signals   [dict get $chosen signals]
set figures   [dict get $chosen figures]
set mux_pin   "[shown [$mux getName]]/[dict get $candidate pin]"

title "Insertion point"
say "net [[dict get $candidate net] getName] into $mux_pin at [place_text [dict get $candidate mux_place]],\
driven by [dict get $signals [dict get $chosen status] label] ([dict get $candidate driver_master])\
at [place_text [dict get $candidate driver_place]]"
say [format "slack at %s now %.1f ps (worst of all groups)" $corner [dict get $candidate slack]]
dict for {group path} [dict get $candidate paths] {
    say [format "  group %-11s from %-46s slack %7.1f ps, arrival at the pin %7.1f, required %7.1f" \
        $group [dict get $path start] [dict get $path slack] [dict get $path arrival] [dict get $path required]]
}
lassign [dict get $candidate source_required] source_required reference
set uncertainty [expr {[dict get $reference capture] + [dict get $reference crpr] - [dict get $reference setup] -
                        [dict get $reference at_d]}]
say [format "required at the pin for the new %s paths: %.1f ps, the capture clock at the flop %.1f (period" \
    $source_clock $source_required [dict get $reference capture]]
say [format "  %.2f included) less %.1f uncertainty, %.1f setup and %.1f from the pin to D;\
the reconvergence" [dict get $reference period] $uncertainty [dict get $reference setup] [dict get $reference to_d]]
say [format "  credit of %.1f ps, which depends on the launch flop, is left out" [dict get $reference crpr]]
set gate [dict get $figures gate]
say "The gate is $gate ([dict get $spares $gate master]) at [place_text [dict get $spares $gate place]],\
[format %.1f [distance [dict get $spares $gate place] [dict get $candidate driver_place]]] um from the net's driver\
and [format %.1f [distance [dict get $spares $gate place] [dict get $candidate mux_place]]] um from the mux pin."

title "Gates"
say "Each joins two terms of the AND, T carrying a term and F its complement; pins not listed stay on"
say "the cluster's tie net, and pins joined by + take one input. Checked against status & ~writes_waiting"
say "on [dict get $chosen checked] sets of input values."
say [format "  %-20s %-20s %-10s %-5s %-12s %7s %7s  %s" instance master stage joins pins "x um" "y um" inputs]
set stages [dict create]
foreach gate [dict get $chosen gates] {
    set name [dict get $gate name]
    lassign [dict get $spares $name place] x y
    set mode [dict get $gate mode]
    set inputs {}
    foreach input [dict get $gate inputs] {
        lappend inputs [dict get $signals $input label]
    }
    set pins {}
    foreach group [lrange $mode 2 end] {
        lappend pins [join $group +]
    }
    say [format "  %-20s %-20s %-10s %-5s %-12s %7.2f %7.2f  %s" $name [dict get $spares $name master] \
        [dict get $gate stage] "[lindex $mode 0]>[lindex $mode 1]" [join $pins ,] $x $y [join $inputs ", "]]
    dict lappend stages [dict get $gate stage] [dict get $spares $name cluster]
}
say ""
say [format "  %-10s %5s  %s" stage gates clusters]
dict for {stage names} $stages {
    set counts {}
    foreach cluster [lsort -unique $names] {
        lappend counts "$cluster ([llength [lsearch -all -exact $names $cluster]])"
    }
    say [format "  %-10s %5d  %s" $stage [llength $names] [join $counts {, }]]
}

# ============================================================================
# Legs
# ============================================================================

# Legs, taps and joins
set slacks [dict get $chosen slacks]
set worst_key ""
dict for {key entry} $slacks {
    if {$worst_key eq "" || [lindex $entry 0] < [lindex [dict get $slacks $worst_key] 0]} {
        set worst_key $key
    }
}
set worst_slack [lindex [dict get $slacks $worst_key] 0]

set stage_of [dict create]
set consumer [dict create]
foreach gate [dict get $chosen gates] {
    dict set stage_of [dict get $gate output] [dict get $gate stage]
    foreach input [dict get $gate inputs] {
        dict set consumer $input [dict get $gate stage]
    }
}
set legs {}
set taps {}
set inner {}
foreach connection [dict get $chosen connections] {
    set from   [dict get $connection from]
    set signal [dict get $signals $from]
    set worst ""
    foreach key [dict keys [dict get $signal arrivals]] {
        set slack [lindex [dict get $slacks $key] 0]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    set row [list $connection $worst [dict exists $signal arrivals $worst_key]]
    if {[dict exists $signal source]} {
        lappend taps $row
    } elseif {[dict exists $signal status] || $from == [dict get $chosen output] ||
              [dict get $stage_of $from] ne [dict get $consumer $from]} {
        lappend legs $row
    } else {
        lappend inner $row
    }
}

proc leg_row {row} {
    lassign $row connection slack critical
    set link [dict get $connection link]
    set lengths {}
    foreach length [dict get $link lengths] {
        lappend lengths [format %.1f $length]
    }
    set repeaters [expr {[llength [dict get $link repeaters]] > 0 ? [join [dict get $link repeaters] ,] : "-"}]
    set flags [expr {[dict get $link ok] ? "" : " OVER"}]
    if {$critical} {
        append flags " critical"
    }
    return [format "  %-44s %-26s %6.1f %-16s %-16s %6.1f %6.1f %8.1f%s" \
        [dict get $::signals [dict get $connection from] label] [dict get $connection to] \
        [dict get $link length] $repeaters [join $lengths +] [dict get $link worst] \
        [dict get $link delay] $slack $flags]
}

# Legs to the mux pin
set link_of [dict create]
foreach connection [dict get $chosen connections] {
    dict set link_of [dict get $connection from] [dict get $connection link]
}
set next_of [dict create]
foreach gate [dict get $chosen gates] {
    foreach input [dict get $gate inputs] {
        dict set next_of $input [dict get $gate output]
    }
}
set starts {}
foreach gate [dict get $chosen gates] {
    if {[string match "region *" [dict get $gate stage]] &&
        [dict get $consumer [dict get $gate output]] ne [dict get $gate stage]} {
        lappend starts [list [lindex [dict get $gate stage] 1] [dict get $gate output]]
    }
}
dict for {region content} $regions {
    if {[llength [dict get $content members]] == 1} {
        dict for {id signal} $signals {
            if {[dict exists $signal source] && [dict get $signal source] eq [dict get $content members]} {
                lappend starts [list $region $id]
            }
        }
    }
}
lappend starts [list STATUS [dict get $chosen status]]

title "Legs to the insertion point"
say [format "  %-7s %-22s %-16s %6s %5s %9s %6s %7s %8s" leg from to um gates repeaters "tr ps" "ps" "slack ps"]
foreach start [lsort -index 0 $starts] {
    lassign $start name id
    set length 0.0
    set delay 0.0
    set worst 0.0
    set repeaters 0
    set gates 0
    set segments {}
    set current $id
    while 1 {
        set link [dict get $link_of $current]
        set length [expr {$length + [dict get $link length]}]
        set delay  [expr {$delay + [dict get $link delay]}]
        set worst  [expr {max($worst, [dict get $link worst])}]
        incr repeaters [llength [dict get $link repeaters]]
        lappend segments {*}[dict get $link lengths]
        if {![dict exists $next_of $current]} {
            break
        }
        set current [dict get $next_of $current]
        incr gates
    }
    set slack ""
    foreach key [dict keys [dict get $signals $id arrivals]] {
        if {$slack eq "" || [lindex [dict get $slacks $key] 0] < $slack} {
            set slack [lindex [dict get $slacks $key] 0]
        }
    }
    set flag [expr {[dict exists $signals $id arrivals $worst_key] ? " critical" : ""}]
    say [format "  %-7s %-22s %-16s %6.1f %5d %9d %6.1f %7.1f %8.1f%s" $name [dict get $signals $id label] \
        $mux_pin $length $gates $repeaters $worst $delay $slack $flag]
}
say "um is the sum of the connections' estimated routed lengths, gates the spares passed on the"
say "way, ps the delay from the driver's input to the mux pin; the connections follow."

title "Legs"
set header [format "  %-44s %-26s %6s %-16s %-16s %6s %6s %8s" from to um repeaters "segments um" \
    "tr ps" "ps" "slack ps"]
say $header
foreach row $legs {
    say [leg_row $row]
    set steps [dict get [lindex $row 0] link steps]
    if {[llength $steps] > 1} {
        foreach step $steps {
            say [format "      segment to %-18s %6.1f um, driver %5.1f ps, wire %5.1f ps, transition %5.1f ps" \
                [dict get $step to] [dict get $step length] [dict get $step delay] [dict get $step wire] \
                [dict get $step slew]]
        }
    }
}
say ""
say "taps of the source flops' QN nets, each a new branch from the QN pin beside the scan link:"
say $header
foreach row $taps {
    say [leg_row $row]
}
say ""
say "joins within a stage:"
say $header
foreach row $inner {
    say [leg_row $row]
}
say ""
say "um is the estimated routed length, Manhattan through the repeaters; tr ps the worst transition"
say "on the leg, at its driver or its load pin; ps the delay from the driver's input to the load"
say "pin, the driver's own delay included (for a flop or the STATUS driver, the change of its delay"
say "with the new load), with the 5% derate; slack ps the worst slack of the paths through the leg."

title "Slack at $corner per path"
say [format "  %-46s %-6s %9s %9s %9s %9s %9s" path region "clock ps" "QN ps" "at pin ps" "required" "slack ps"]
foreach key [dict keys $slacks] {
    lassign [dict get $slacks $key] slack at_pin required
    if {[dict exists $source_flops $key]} {
        set region [dict get $source_flops $key region]
        set launched [format "%9.1f %9.1f" [dict get $source_flops $key clock_arrival] \
                          [dict get $source_flops $key arrival]]
    } else {
        set region -
        set launched [format "%9s %9s" - -]
    }
    say [format "  %-46s %-6s %s %9.1f %9.1f %9.1f" $key $region $launched $at_pin $required $slack]
}
say [format "the mux arc from the new slew at %s changes each path by %.1f ps" $mux_pin [dict get $chosen mux_change]]
say [format "worst path: %s, slack %.1f ps; the legs marked critical carry it" $worst_key $worst_slack]

# Slack of the tapped flops
title "Paths the source flops start now"
say [format "  %-46s %9s %9s %9s %9s" flop "tap fF" "QN +ps" "slack now" "after"]
set tap_failures 0
foreach row $taps {
    set connection [lindex $row 0]
    set register [dict get $signals [dict get $connection from] source]
    set first  [dict get $connection link first]
    set change [dict get $first delay]
    set slack  [dict get $source_flops $register slack]
    set after  [expr {$slack - $change}]
    if {$after < 0} {
        incr tap_failures
    }
    say [format "  %-46s %9.2f %9.1f %9.1f %9.1f" $register [dict get $first load] $change $slack $after]
}

# ============================================================================
# Assumptions and verdict
# ============================================================================

# Method against the timer
set longest ""
foreach entry $candidates {
    if {$longest eq "" || [distance [dict get $entry driver_place] [dict get $entry mux_place]] >
                          [distance [dict get $longest driver_place] [dict get $longest mux_place]]} {
        set longest $entry
    }
}
set path [lindex [dict values [dict get $longest paths]] 0]
lassign [wire [dict get $longest driver_place] [dict get $longest mux_place]] length resistance capacitance
set pin_cap [pin_attribute $mux_master [dict get $longest pin] capacitance]
lassign [drive [dict create type spare master [dict get $longest driver_master] \
                    output [dict get $longest driver_output] pins [dict get $longest driver_inputs] \
                    slew [dict get $longest driver_input_slew]] [expr {$capacitance + $pin_cap}]] \
    model_delay model_transition
set model_elmore [expr {$resistance * ($capacitance / 2.0 + $pin_cap)}]
set model_slew [expr {sqrt($model_transition ** 2 + (log(9.0) * $model_elmore) ** 2)}]

lassign [dict get $wire_rc horizontal] h_layer h_r h_c
lassign [dict get $wire_rc vertical] v_layer v_r v_c
title "Assumptions"
say [format "wire: %s horizontal %.1f ohm/um %.3f fF/um, %s vertical %.1f ohm/um %.3f fF/um, from the" \
    $h_layer [expr {$h_r * 1000}] $h_c $v_layer [expr {$v_r * 1000}] $v_c]
say "  platform's [file tail $rc_file], the values of the flow's estimates; one L per connection, vias"
say "  left out. BUDGET_LAYERS names another pair, such as M5 M6."
say "cells: $corner Liberty tables of each master, worse of rise and fall, at the worst input slew; a"
say "  driver sees its whole wire as one load, and the far end's slew is the root-sum-square of the"
say "  driver's slew and ln 9 times the Elmore delay. Flops and the STATUS driver keep the timer's"
say "  arrival and slew and move by the table difference of the new load."
say [format "check of the method on the existing net %s, %.1f um from %s to %s:" \
    [[dict get $longest net] getName] $length [dict get $longest driver_master] [dict get $longest pin]]
say [format "  estimate: driver %.1f ps, wire %.1f ps, slew at the pin %.1f ps, wire %.2f fF" \
    [expr {$derate * $model_delay}] [expr {$derate * $model_elmore}] $model_slew $capacitance]
say [format "  timer on the extracted wire: driver %.1f ps, wire %.1f ps, slew at the pin %.1f ps, net %.2f fF" \
    [expr {[dict get $path driver_arrival] - [dict get $path driver_input]}] \
    [expr {[dict get $path arrival] - [dict get $path driver_arrival]}] [dict get $longest mux_slew] \
    [dict get $longest load]]
say [format "derate %.2f on every estimated delay; required times from the timer: period %.2f ps," $derate \
    [dict get $reference period]]
say "  setup, uncertainty and the constraints' derates included, reconvergence credit left out."
set limits {}
foreach connection [dict get $chosen connections] {
    lappend limits [dict get $connection link limit]
}
say "transition limits: each load pin's max_transition in the Liberty, else the library's"
say "  default_max_transition ([join [lsort -unique -real $limits] {, }] ps on the pins of this plan);"
say "  loads against each driver's max_capacitance."
set depth ""
foreach key [dict keys $slacks] {
    if {![dict exists $source_flops $key]} {
        continue
    }
    set count 0
    foreach gate [dict get $chosen gates] {
        if {[dict exists [dict get $signals [dict get $gate output]] arrivals $key]} {
            incr count
        }
    }
    if {$depth eq "" || $count < $depth} {
        set depth $count
    }
}
set launches [lmap flop [dict values $source_flops] {dict get $flop clock_arrival}]
say [format "hold is not budgeted: each new path passes at least %d spare gates, and the source flops'" $depth]
say [format "  clock arrives at %.1f to %.1f ps against %.1f ps at %s." \
    [tcl::mathfunc::min {*}$launches] [tcl::mathfunc::max {*}$launches] \
    [expr {[dict get $reference capture] - [dict get $reference period]}] $capture$flop_suffix]

set failures {}
if {[dict get $figures over] > 0} {
    lappend failures "[dict get $figures over] connections over a transition or load limit"
}
if {$worst_slack < 0} {
    lappend failures [format "worst slack %.1f ps" $worst_slack]
}
if {$tap_failures > 0} {
    lappend failures "$tap_failures source flops' own paths go negative with the tap"
}
if {$spare_busy > 0} {
    say ""
    say "$spare_busy logic spares of the list already drive a net and were not used."
}
say ""
if {[llength $failures] > 0} {
    foreach failure $failures {
        say "  $failure"
    }
    say "ECO BUDGET NOT MET"
} else {
    say [format "ECO BUDGET MET: %d spares (%d repeaters) in %d clusters, worst slack %.1f ps,\
worst transition %.1f ps" [dict get $figures spares] [dict get $figures repeaters] \
        [llength [dict get $figures clusters]] $worst_slack [dict get $figures slew]]
}

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $report_lines \n]
close $channel
puts "wrote $report_file"

# ============================================================================
# Plan file
# ============================================================================

# One line a pin: connect names the driver and the load pin, untie a spare
# input that leaves its tie net. Names are the database's own, escapes kept.
proc plan_driver {id} {
    set signal [dict get $::signals $id]
    if {[dict exists $signal source]} {
        return "[[[block] findInst [odb_name [dict get $signal source]]] getName]/QN"
    }
    if {[dict exists $signal status]} {
        return "[[dict get $::candidate driver_inst] getName]/[dict get $::candidate driver_output]"
    }
    return [dict get $signal label]
}

proc plan_load {driver name pin} {
    set net [[[[block] findInst $name] findITerm $pin] getNet]
    if {[string match spare_* $name]} {
        lappend ::plan_lines [format "untie    %-48s %s" $name/$pin [$net getName]]
    }
    lappend ::plan_lines [format "connect  %-48s -> %s" $driver $name/$pin]
}

file delete $plan_file
if {[llength $failures] == 0} {
    set plan_lines {}
    foreach connection [dict get $chosen connections] {
        set driver [plan_driver [dict get $connection from]]
        foreach repeater [dict get $connection link repeaters] {
            plan_load $driver $repeater A
            set driver $repeater/Y
        }
        set load [dict get $connection to]
        set name [string range $load 0 [expr {[string last / $load] - 1}]]
        if {$name eq [shown [$mux getName]]} {
            set name [$mux getName]
        }
        foreach pin [split [string range $load [expr {[string last / $load] + 1}] end] +] {
            plan_load $driver $name $pin
        }
    }
    set channel [open $plan_file w]
    puts $channel "# [string repeat - 76]"
    puts $channel "# eco_plan.txt    Spare connections of the release 1.2 idle gate"
    puts $channel "# [string repeat - 76]"
    puts $channel "# database $database, gate [dict get $figures gate] on [shown [$mux getName]]/[dict get $candidate pin]"
    puts $channel [join $plan_lines \n]
    close $channel
    puts "wrote $plan_file"
}
exit [expr {[llength $failures] > 0 ? 1 : 0}]
