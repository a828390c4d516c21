# ----------------------------------------------------------------------------
# bad_spares_input.tcl    Placed layout with a used spare or a lost cluster
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set fault [env_or BAD_SPARES driven]
if {$fault ni {driven missing}} {
    error "BAD_SPARES is '$fault', not driven or missing"
}

set bad_dir [file join $pnr_dir bad]
file mkdir $bad_dir
read_db [env_or BAD_SPARES_DB [stage_file place odb]]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set grid_spares [dict create]
foreach inst [[block] getInsts] {
    if {[regexp {^(spare_[0-9]{2}_[0-9]{2})_[a-z0-9]+$} [$inst getName] -> cluster]} {
        dict lappend grid_spares $cluster $inst
    }
}
if {[dict size $grid_spares] == 0} {
    error "no grid spare cluster in the placed database"
}

# ============================================================================
# A spare NAND2 that drives a cell
# ============================================================================

# The NAND2 of the first grid cluster takes over one signal input of the
# nearest plain cell. Its do-not-touch mark is lifted for the connection and
# set again, so that the connection is the only fault.
if {$fault eq "driven"} {
    set cluster [lindex [lsort [dict keys $grid_spares]] 0]
    set spare [[block] findInst ${cluster}_nand2]
    if {$spare eq "NULL"} {
        error "cluster $cluster has no NAND2"
    }
    set output ""
    foreach iterm [$spare getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set output $iterm
        }
    }
    if {$output eq ""} {
        error "[$spare getName] has no output pin"
    }

    lassign [centre $spare] spare_x spare_y
    set input ""
    set nearest ""
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]] ||
            [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
            continue
        }
        lassign [centre $inst] x y
        set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
        if {$nearest ne "" && $distance >= $nearest} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL" &&
                $net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch]} {
                set input $iterm
                set nearest $distance
                break
            }
        }
    }
    if {$input eq ""} {
        error "no plain cell input to hand to [$spare getName]"
    }

    set old_net [[$input getNet] getName]
    $input disconnect
    set net [odb::dbNet_create [block] bad_spare_drive]
    $spare setDoNotTouch 0
    $output connect $net
    $spare setDoNotTouch 1
    $input connect $net
    write_db [file join $bad_dir spare_driven.odb]
    puts "wrote [file join $bad_dir spare_driven.odb]: spare [$spare getName] drives\
[[$input getInst] getName]/[[$input getMTerm] getName], taken off $old_net, on net bad_spare_drive"
}

# ============================================================================
# A grid cluster removed
# ============================================================================

# The cluster farthest from its nearest neighbour goes, with its tie net, so
# that the cells it served lie beyond the reach of every other cluster. The
# marks are lifted first, for a marked instance or net cannot be destroyed.
if {$fault eq "missing"} {
    set centres [dict create]
    dict for {cluster insts} $grid_spares {
        set x 0.0
        set y 0.0
        foreach inst $insts {
            lassign [centre $inst] cx cy
            set x [expr {$x + $cx}]
            set y [expr {$y + $cy}]
        }
        dict set centres $cluster [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
    }
    set chosen ""
    set isolation 0.0
    dict for {cluster point} $centres {
        lassign $point x y
        set nearest 1e30
        dict for {other other_point} $centres {
            if {$other ne $cluster} {
                lassign $other_point ox oy
                set nearest [expr {min($nearest, hypot($x - $ox, $y - $oy))}]
            }
        }
        if {$nearest > $isolation} {
            set isolation $nearest
            set chosen $cluster
        }
    }

    set tie_net [[block] findNet ${chosen}_tie0]
    if {$tie_net ne "NULL"} {
        $tie_net setDoNotTouch 0
    }
    set removed 0
    foreach inst [dict get $grid_spares $chosen] {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
    if {$tie_net ne "NULL"} {
        odb::dbNet_destroy $tie_net
    }
    write_db [file join $bad_dir spare_missing.odb]
    puts [format "wrote %s: cluster %s removed, %d instances, nearest other cluster %.2f um away" \
        [file join $bad_dir spare_missing.odb] $chosen $removed [microns $isolation]]
}
