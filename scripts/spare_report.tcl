# ----------------------------------------------------------------------------
# spare_report.tcl    Spare-cell clusters: contents, hookup and reach
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]

set database  [env_or SPARE_DB [stage_file final odb]]
set list_file [env_or SPARE_LIST [stage_file $design spares]]
set reach     [env_or SPARE_REACH 15.0]
set stage     [env_or SPARE_STAGE final]
set used_file [env_or SPARE_USED ""]
set spread    12.0

if {$stage ni {final placed}} {
    puts "spare_report: SPARE_STAGE is '$stage', not final or placed"
    exit 2
}
if {![string is double -strict $reach] || $reach <= 0} {
    puts "spare_report: SPARE_REACH is '$reach', not a distance in um"
    exit 2
}
if {![file exists $database]} {
    puts "spare_report: no database $database"
    exit 2
}

# ============================================================================
# Spares used by an ECO
# ============================================================================

# The ECO plan is read as it stands. Every spare_* instance named on an
# untie line or at either end of a connect line counts as used.
set used_lines [dict create]
set used_pins  [dict create]
if {$used_file ne ""} {
    if {![file exists $used_file]} {
        puts "spare_report: no used-spare list $used_file"
        exit 2
    }
    if {[catch {
        set handle [open $used_file r]
        set text [read $handle]
        close $handle
    } message]} {
        puts "spare_report: cannot read the used-spare list $used_file: $message"
        exit 2
    }
    set line_number 0
    foreach line [split $text \n] {
        incr line_number
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        } elseif {[regexp {^\s*untie\s+(\S+)\s+(\S+)\s*$} $line -> pin tie_net]} {
            set pins [list $pin]
        } elseif {[regexp {^\s*connect\s+(\S+)\s+->\s+(\S+)\s*$} $line -> driver load]} {
            set pins [list $driver $load]
        } else {
            puts "spare_report: $used_file line $line_number is no comment, untie or connect line: '[string trim $line]'"
            exit 2
        }
        foreach pin $pins {
            if {![regexp {^(.+)/([^/]+)$} $pin -> inst_name pin_name]} {
                puts "spare_report: $used_file line $line_number names '$pin', which is not an instance pin"
                exit 2
            }
            if {[string match spare_* $inst_name]} {
                if {![dict exists $used_lines $inst_name]} {
                    dict set used_lines $inst_name $line_number
                }
                dict lappend used_pins $inst_name $pin_name
            }
        }
    }
    if {[dict size $used_lines] == 0} {
        puts "spare_report: $used_file names no spare cell"
        exit 2
    }
}

if {[catch {open_database $database} message]} {
    puts "spare_report: cannot read $database: $message"
    exit 2
}

# ============================================================================
# Cluster contents
# ============================================================================

set suffix _ASAP7_75t_L
set grid_kinds {
    tielo TIELOx1   inv   INVx4     buf   BUFx4
    nand2 NAND2x2   nor2  NOR2x2    and2  AND2x4    or2   OR2x4    xor2  XOR2x2
    ao21  AO21x2    oa21  OA21x2    aoi21 AOI21x1   oai21 OAI21x1
    ao22  AO22x2    aoi22 AOI22x1
    sdff  SDFHx2
}
set reg_kinds {tielo TIELOx1 sdff SDFHx2}

proc cluster_kinds {cluster} {
    if {$cluster eq "spare_reg"} {
        return $::reg_kinds
    }
    return $::grid_kinds
}

proc cluster_clock {cluster} {
    return [expr {$cluster eq "spare_reg" ? "clk_reg" : "clk"}]
}

set misses 0
proc miss {text} {
    incr ::misses
    puts "spare_report: MISS $text"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc cell_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc signal_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc net_name {iterm} {
    set net [$iterm getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# ============================================================================
# Cells
# ============================================================================

# Fill, tap and decap cells and the macros stay out of every total.
set clusters     [dict create]
set cells        {}
set placed_cells 0
set placed_area  0.0
set unplaced     {}
set left_out     0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [string match FILLER* $master_name] ||
        [string match TAPCELL* $master_name] || [string match DECAP* $master_name]} {
        incr left_out
        continue
    }
    set name [$inst getName]
    set spare 0
    if {[string match spare_* $name]} {
        if {[regexp {^(spare_[0-9]{2}_[0-9]{2}|spare_reg)_([a-z0-9]+)$} $name -> cluster kind] &&
            [dict exists [cluster_kinds $cluster] $kind]} {
            dict set clusters $cluster $kind $inst
            set spare 1
        } else {
            miss "$name ($master_name) belongs to no known cluster and kind"
        }
    }
    if {![$inst isPlaced]} {
        if {!$spare} {
            lappend unplaced $name
        }
        continue
    }
    incr placed_cells
    set placed_area [expr {$placed_area + [cell_area $master]}]
    if {!$spare} {
        lappend cells [concat [centre $inst] [list $name]]
    }
}

# Used spares in the database
set spare_of [dict create]
dict for {cluster kinds} $clusters {
    dict for {kind inst} $kinds {
        dict set spare_of [$inst getName] [list $cluster $kind $inst]
    }
}
dict for {name line} $used_lines {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        puts "spare_report: $used_file line $line names $name, which is not in $database"
        exit 2
    }
    if {![dict exists $spare_of $name]} {
        puts "spare_report: $used_file line $line names $name, which is no spare of a known cluster and kind"
        exit 2
    }
    foreach pin [lsort -unique [dict get $used_pins $name]] {
        if {[$inst findITerm $pin] eq "NULL"} {
            puts "spare_report: $used_file names pin $pin of $name ([[$inst getMaster] getName]), which it lacks"
            exit 2
        }
    }
}

# ============================================================================
# Flop hookup
# ============================================================================

set functions [dict create]
proc cell_function {master} {
    if {![dict exists $::functions $master]} {
        set function other
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        if {$cell ne ""} {
            if {[get_property $cell is_buffer]} {
                set function buffer
            } elseif {[get_property $cell is_inverter]} {
                set function inverter
            }
        }
        dict set ::functions $master $function
    }
    return [dict get $::functions $master]
}

# Walks back from a net to the input port that feeds it, through cells of
# the allowed functions with one signal input each. Returns the port, the
# cells passed and, where the walk stops short, the reason.
proc trace_to_port {net allowed} {
    set passed 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $passed ""]
            }
        }
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                lappend drivers $iterm
            }
        }
        if {[llength $drivers] != 1} {
            return [list "" $passed "net [$net getName] has [llength $drivers] drivers and no input port"]
        }
        set inst   [[lindex $drivers 0] getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [list "" $passed "passes the clock gate [$inst getName] ($master)"]
        }
        if {[cell_function $master] ni $allowed} {
            return [list "" $passed "passes [$inst getName] ($master), not a [join $allowed { or }]"]
        }
        set inputs {}
        foreach iterm [signal_pins $inst] {
            if {[$iterm getIoType] eq "INPUT"} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
            return [list "" $passed "passes [$inst getName] ($master), whose input is not on one net"]
        }
        set net [[lindex $inputs 0] getNet]
        incr passed
    }
    return [list "" $passed "reaches no port within 64 cells"]
}

# Other ends of a pin's net: drivers for an input, loads for an output.
proc other_ends {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set wanted [expr {[$iterm getIoType] eq "INPUT" ? "OUTPUT" : "INPUT"}]
    set count 0
    foreach other [$net getITerms] {
        if {[$other getInst] ne [$iterm getInst] && [$other getIoType] eq $wanted} {
            incr count
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq $wanted} {
            incr count
        }
    }
    return $count
}

# The flop's clock as the table shows it: the port reached through the tree
# at final, the clock pin's own net when placed.
set clock_walks [dict create]
set clock_shown [dict create]
dict for {cluster kinds} $clusters {
    if {![dict exists $kinds sdff]} {
        dict set clock_shown $cluster -
        continue
    }
    set pin [[dict get $kinds sdff] findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        dict set clock_shown $cluster unconnected
        continue
    }
    if {$stage eq "final"} {
        set walk [trace_to_port [$pin getNet] {buffer inverter}]
        dict set clock_walks $cluster $walk
        lassign $walk port passed
        dict set clock_shown $cluster [expr {$port eq "" ? "none" : "$port ($passed cells)"}]
    } else {
        dict set clock_shown $cluster [net_name $pin]
    }
}

# ============================================================================
# Clusters
# ============================================================================

set grid_clusters {}
set centres [dict create]
puts "spare clusters of $database, stage $stage"
if {$used_file eq ""} {
    puts [format "%-12s %10s %10s %6s  %s" cluster "x um" "y um" cells "flop clock"]
} else {
    puts [format "%-12s %10s %10s %6s %6s %6s  %s" cluster "x um" "y um" cells used free "flop clock"]
}
foreach cluster [lsort [dict keys $clusters]] {
    set kinds [dict get $clusters $cluster]
    set x 0.0
    set y 0.0
    dict for {kind inst} $kinds {
        lassign [centre $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    set x [expr {$x / [dict size $kinds]}]
    set y [expr {$y / [dict size $kinds]}]
    dict set centres $cluster [list $x $y]
    if {$cluster ne "spare_reg"} {
        lappend grid_clusters [list $x $y $cluster]
    }
    if {$used_file eq ""} {
        puts [format "%-12s %10.3f %10.3f %6d  %s" $cluster $x $y [dict size $kinds] [dict get $clock_shown $cluster]]
        continue
    }
    set used 0
    dict for {kind inst} $kinds {
        if {[dict exists $used_lines [$inst getName]]} {
            incr used
        }
    }
    puts [format "%-12s %10.3f %10.3f %6d %6d %6d  %s" $cluster $x $y [dict size $kinds] $used \
        [expr {[dict size $kinds] - $used}] [dict get $clock_shown $cluster]]
}

# ============================================================================
# Counts and area
# ============================================================================

set by_master   [dict create]
set spare_count 0
set spare_area  0.0
dict for {cluster kinds} $clusters {
    dict for {kind inst} $kinds {
        set master [$inst getMaster]
        dict incr by_master [$master getName]
        incr spare_count
        set spare_area [expr {$spare_area + [cell_area $master]}]
    }
}
puts ""
puts "spare cells by master"
foreach master [lsort [dict keys $by_master]] {
    puts [format "  %-24s %6d" $master [dict get $by_master $master]]
}
set count_share [expr {$placed_cells > 0 ? 100.0 * $spare_count / $placed_cells : 0.0}]
set area_share  [expr {$placed_area > 0 ? 100.0 * $spare_area / $placed_area : 0.0}]
puts ""
puts [format "spare cells  %6d of %6d placed standard cells (%.2f%%)" $spare_count $placed_cells $count_share]
if {$used_file ne ""} {
    set free_count [expr {$spare_count - [dict size $used_lines]}]
    puts [format "free spares  %6d of %6d placed standard cells (%.2f%%), %d used by the ECO" $free_count \
        $placed_cells [expr {$placed_cells > 0 ? 100.0 * $free_count / $placed_cells : 0.0}] [dict size $used_lines]]
}
puts [format "spare area   %8.1f um2 of %8.1f um2 of standard-cell area (%.2f%%)" \
    $spare_area $placed_area $area_share]
puts "  both totals leave out $left_out cells: FILLER*, TAPCELL*, DECAP* and macros"

# ============================================================================
# Spares used by the ECO
# ============================================================================

if {$used_file ne ""} {
    set used_clusters {}
    puts ""
    puts "spares used by ECO, from $used_file"
    puts [format "  %-22s %-22s %-12s %-24s %s" spare master cluster "output net" "input nets"]
    foreach name [lsort [dict keys $used_lines]] {
        lassign [dict get $spare_of $name] cluster kind inst
        lappend used_clusters $cluster
        set outputs {}
        set inputs  {}
        foreach iterm [signal_pins $inst] {
            set net [net_name $iterm]
            if {$net eq ""} {
                set net -
            }
            if {[$iterm getIoType] eq "INPUT"} {
                lappend inputs "[[$iterm getMTerm] getName]=$net"
            } else {
                lappend outputs $net
            }
        }
        puts [format "  %-22s %-22s %-12s %-24s %s" $name [[$inst getMaster] getName] $cluster \
            [join $outputs] [join $inputs]]
    }
    puts "  [dict size $used_lines] spares used in [llength [lsort -unique $used_clusters]] clusters,\
$free_count of $spare_count free"
}

# ============================================================================
# Reach
# ============================================================================

# The candidates of a bucket are the grid clusters that can be nearest to
# some point in it: those no further from the bucket than the smallest
# distance within which some cluster covers all of it. spare_reg holds no
# logic spares and takes no part.
set bucket      10.0
set candidates  [dict create]
set worst       -1.0
set worst_cell  ""
set worst_near  ""
set beyond      0

proc bucket_candidates {column row} {
    set x0 [expr {$column * $::bucket}]
    set y0 [expr {$row * $::bucket}]
    set x1 [expr {$x0 + $::bucket}]
    set y1 [expr {$y0 + $::bucket}]
    set bounds {}
    set cover 1e30
    foreach entry $::grid_clusters {
        lassign $entry x y
        set near [expr {hypot(max(0.0, max($x0 - $x, $x - $x1)), max(0.0, max($y0 - $y, $y - $y1)))}]
        set far  [expr {hypot(max(abs($x - $x0), abs($x - $x1)), max(abs($y - $y0), abs($y - $y1)))}]
        lappend bounds [list $near $entry]
        set cover [expr {min($cover, $far)}]
    }
    set result {}
    foreach bound $bounds {
        if {[lindex $bound 0] <= $cover} {
            lappend result [lindex $bound 1]
        }
    }
    return $result
}

puts ""
if {[llength $grid_clusters] == 0} {
    puts "largest distance to a cluster: no grid cluster to measure from"
} else {
    foreach cell $cells {
        lassign $cell x y name
        set key [list [expr {int(floor($x / $bucket))}] [expr {int(floor($y / $bucket))}]]
        if {![dict exists $candidates $key]} {
            dict set candidates $key [bucket_candidates {*}$key]
        }
        set nearest 1e30
        set nearest_cluster ""
        foreach entry [dict get $candidates $key] {
            lassign $entry cx cy cluster
            set distance [expr {hypot($x - $cx, $y - $cy)}]
            if {$distance < $nearest} {
                set nearest $distance
                set nearest_cluster $cluster
            }
        }
        if {$nearest > $reach} {
            incr beyond
        }
        if {$nearest > $worst} {
            set worst      $nearest
            set worst_cell [list $name $x $y]
            set worst_near $nearest_cluster
        }
    }
    if {$worst_cell eq ""} {
        puts "largest distance to a cluster: no placed standard cell to measure"
    } else {
        lassign $worst_cell name x y
        puts [format "largest distance to a cluster: %.2f um, from %s at (%.3f, %.3f) to %s, reach %.1f um" \
            $worst $name $x $y $worst_near $reach]
        puts "  measured from the centre of each placed standard cell, not spare, fill, tap, decap or macro,\
to the grid cluster centres ([llength $cells] cells, [llength $grid_clusters] clusters)"
    }
    puts [format "cells beyond the reach of %.1f um: %d" $reach $beyond]
}

# ============================================================================
# Checks
# ============================================================================

puts ""
if {[llength $grid_clusters] == 0} {
    miss "no grid cluster spare_II_JJ in the database"
}
if {![dict exists $clusters spare_reg]} {
    miss "no cluster spare_reg"
}
if {[llength $unplaced] > 0} {
    miss "[llength $unplaced] standard cells are not placed, so their reach is not known, [lindex $unplaced 0] first"
}
if {$worst > $reach} {
    miss [format "%s lies %.2f um from its nearest cluster %s, beyond the reach of %.1f um (%d cells beyond)" \
        [lindex $worst_cell 0] $worst $worst_near $reach $beyond]
} elseif {[llength $grid_clusters] > 0 && $worst < 0} {
    miss "no placed standard cell to measure the reach from"
}

foreach cluster [lsort [dict keys $clusters]] {
    set kinds [dict get $clusters $cluster]
    lassign [dict get $centres $cluster] centre_x centre_y
    set tie_name ${cluster}_tie0

    # Contents, status and spread
    foreach {kind base} [cluster_kinds $cluster] {
        if {![dict exists $kinds $kind]} {
            miss "$cluster has no $kind ($base$suffix)"
            continue
        }
        set inst [dict get $kinds $kind]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {$master ne "$base$suffix"} {
            miss "$name is $master, not $base$suffix"
        }
        if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
            miss "$name is [$inst getPlacementStatus], not FIRM"
        }
        # The flops stay unmarked, for stitching, the clock tree and hold
        # repair connect their pins.
        if {$kind ne "sdff" && ![$inst isDoNotTouch]} {
            miss "$name is not do-not-touch"
        }
        lassign [centre $inst] x y
        set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {$distance > $spread} {
            miss [format "%s lies %.2f um from the centre of %s, more than %.1f um" $name $distance $cluster $spread]
        }
    }

    # Tie net
    set tie_net [[block] findNet $tie_name]
    if {$tie_net eq "NULL"} {
        miss "$cluster has no tie net $tie_name"
    } else {
        if {![$tie_net isDoNotTouch]} {
            miss "tie net $tie_name is not do-not-touch"
        }
        set tie_driven 0
        foreach iterm [$tie_net getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} {
                continue
            }
            set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {$driver eq "${cluster}_tielo/L"} {
                set tie_driven 1
            } else {
                miss "tie net $tie_name is driven by $driver"
            }
        }
        foreach bterm [$tie_net getBTerms] {
            miss "tie net $tie_name is on port [$bterm getName]"
        }
        if {!$tie_driven} {
            miss "tie net $tie_name is not driven by ${cluster}_tielo/L"
        }
    }

    # Logic spares: inputs tied, outputs open
    dict for {kind inst} $kinds {
        if {$kind in {tielo sdff}} {
            continue
        }
        set name [$inst getName]
        if {[dict exists $used_lines $name]} {
            continue
        }
        foreach iterm [signal_pins $inst] {
            set pin [[$iterm getMTerm] getName]
            set net [net_name $iterm]
            if {[$iterm getIoType] eq "INPUT"} {
                if {$net ne $tie_name} {
                    miss "spare $name input $pin is on '$net', not $tie_name"
                }
            } elseif {$net ne ""} {
                miss "spare $name output $pin drives net $net"
            }
        }
    }

    # Used logic spares: inputs tied or driven, outputs loaded
    dict for {kind inst} $kinds {
        set name [$inst getName]
        if {$kind in {tielo sdff} || ![dict exists $used_lines $name]} {
            continue
        }
        foreach iterm [signal_pins $inst] {
            set pin [[$iterm getMTerm] getName]
            set net [net_name $iterm]
            if {[$iterm getIoType] eq "INPUT"} {
                if {$net eq ""} {
                    miss "used spare $name input $pin is unconnected"
                } elseif {$net ne $tie_name && [other_ends $iterm] == 0} {
                    miss "used spare $name input $pin is on '$net', which nothing drives"
                }
            } elseif {$net eq ""} {
                miss "used spare $name output $pin drives no net"
            } elseif {[other_ends $iterm] == 0} {
                miss "used spare $name output $pin drives net $net, which nothing loads"
            }
        }
    }

    # Flop
    if {![dict exists $kinds sdff]} {
        continue
    }
    set flop [dict get $kinds sdff]
    set flop_name [$flop getName]
    set clock [cluster_clock $cluster]
    set pins [dict create]
    foreach pin {CLK D SE SI QN} {
        set iterm [$flop findITerm $pin]
        if {$iterm eq "NULL"} {
            miss "$flop_name has no pin $pin"
        } else {
            dict set pins $pin $iterm
        }
    }
    if {[dict size $pins] < 5} {
        continue
    }

    set d_net [net_name [dict get $pins D]]
    if {![dict exists $used_lines $flop_name]} {
        if {$d_net ne $tie_name} {
            miss "$flop_name D is on '$d_net', not $tie_name"
        }
    } elseif {$d_net eq ""} {
        miss "used spare $flop_name D is unconnected"
    } elseif {$d_net ne $tie_name && [other_ends [dict get $pins D]] == 0} {
        miss "used spare $flop_name D is on '$d_net', which nothing drives"
    }

    set clk_pin [dict get $pins CLK]
    if {[$clk_pin getNet] eq "NULL"} {
        miss "$flop_name CLK is unconnected"
    } elseif {$stage eq "final"} {
        lassign [dict get $clock_walks $cluster] port passed reason
        if {$reason ne ""} {
            miss "$flop_name CLK $reason"
        } elseif {$port ne $clock} {
            miss "$flop_name CLK traces back to port $port, not $clock"
        } elseif {$passed == 0} {
            miss "$flop_name CLK is on the port net $clock itself, outside the clock tree"
        }
    } else {
        set on_port 0
        foreach bterm [[$clk_pin getNet] getBTerms] {
            if {[$bterm getName] eq $clock && [$bterm getIoType] eq "INPUT"} {
                set on_port 1
            }
        }
        if {!$on_port} {
            miss "$flop_name CLK is on [net_name $clk_pin], not on the port net $clock"
        }
    }

    set se_pin [dict get $pins SE]
    if {[$se_pin getNet] eq "NULL"} {
        miss "$flop_name SE is unconnected"
    } else {
        lassign [trace_to_port [$se_pin getNet] buffer] port passed reason
        if {$reason ne ""} {
            miss "$flop_name SE $reason"
        } elseif {$port ne "scan_en"} {
            miss "$flop_name SE traces back to port $port, not scan_en"
        }
    }

    if {[other_ends [dict get $pins SI]] == 0} {
        miss "$flop_name SI is on '[net_name [dict get $pins SI]]', which nothing else drives"
    }
    if {[other_ends [dict get $pins QN]] == 0} {
        miss "$flop_name QN is on '[net_name [dict get $pins QN]]', which nothing else loads"
    }
}

# ============================================================================
# Spare list
# ============================================================================

# The list is written on a failed report too, for the misses' sake; its
# header then says it is not fit for an ECO.
if {$misses == 0} {
    set verdict "checks passed"
} else {
    set verdict "checks FAILED with $misses misses: not fit for an ECO"
}
if {[catch {
    file mkdir [file dirname $list_file]
    set handle [open $list_file w]
    puts $handle "# $design spare cells for the next ECO, read from $database at stage $stage"
    puts $handle "# $verdict"
    if {$used_file ne ""} {
        puts $handle "# [dict size $used_lines] spares used by the ECO in $used_file are left out"
    }
    puts $handle "# location is the lower-left corner of the cell in um"
    puts $handle [format "# %-22s %-22s %-12s %10s %10s  %s" instance master cluster x y orientation]
    set written 0
    foreach cluster [lsort [dict keys $clusters]] {
        set kinds [dict get $clusters $cluster]
        foreach {kind base} [cluster_kinds $cluster] {
            if {![dict exists $kinds $kind]} {
                continue
            }
            set inst [dict get $kinds $kind]
            if {[dict exists $used_lines [$inst getName]]} {
                continue
            }
            incr written
            set box [$inst getBBox]
            puts $handle [format "  %-22s %-22s %-12s %10.3f %10.3f  %s" [$inst getName] \
                [[$inst getMaster] getName] $cluster [microns [$box xMin]] [microns [$box yMin]] \
                [$inst getOrient]]
        }
    }
    close $handle
} message]} {
    puts "spare_report: cannot write $list_file: $message"
    exit 2
}
if {$used_file eq ""} {
    puts "wrote $list_file: $spare_count spares, $verdict"
} else {
    puts "wrote $list_file: $written spares, [dict size $used_lines] used left out, $verdict"
}

# ============================================================================
# Result
# ============================================================================

if {$misses > 0} {
    puts "SPARE REPORT FAILED: $misses misses"
    exit 1
}
puts "SPARE REPORT PASSED"
