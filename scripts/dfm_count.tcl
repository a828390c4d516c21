# ----------------------------------------------------------------------------
# dfm_count.tcl    Counts of the three manufacturability rules
# ----------------------------------------------------------------------------
# Run by make dfm. DFM_DB=FILE.odb selects another database.

source [file join [file dirname [info script]] .. flow common.tcl]

set database [env_or DFM_DB [stage_file place odb]]
if {![file exists $database]} {
    puts "dfm_count: no database $database"
    exit 2
}
open_database $database

set counts   [dict create]
set problems {}

proc problem {text} {
    lappend ::problems $text
    puts "dfm_count: cannot count: $text"
}

# ============================================================================
# Rule 1: trunk wire off M5 and M6
# ============================================================================

# Pin access on the lower layers is allowed. A way from M5 into a cell pin
# drops through V4 to V1 with short landing segments on M4 to M2, which can
# step a track or so away from the pin (at most 0.201 um long and 0.077 um
# from the pin on the first routed database). A segment off M5 and M6 is
# therefore pin access if it is no longer than 0.5 um and lies within
# 0.2 um of a pin of the net. All other wire off the two layers counts, a
# long segment that ends on a pin too.
set access_length [dbu 0.5]
set access_reach  [dbu 0.2]
set trunk_layers [block_property dfm_trunk_layers]
set trunks [trunk_nets]
set report_command [env_or PNR_NET_LAYERS_REPORT ""]
if {$report_command eq ""} {
    problem "PNR_NET_LAYERS_REPORT names no report of net layer ranges"
    set routing_report ""
} else {
    with_output_to_variable routing_report {{*}$report_command}
}
set set_layers [dict create]
foreach line [split $routing_report \n] {
    if {[regexp {^(\S+)\s+(M[0-9]+-M[0-9]+)\s} $line -> name layers]} {
        dict set set_layers $name $layers
    }
}

set unset_trunks 0
set mixed_trunks 0
set macro_trunks 0
set off_layer_nets [dict create]
set off_layer_um 0.0
set off_layer_segments 0
set routed 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net $trunks {
    set name [$net getName]
    if {![dict exists $set_layers $name] || [dict get $set_layers $name] ne [join $trunk_layers -]} {
        incr unset_trunks
        puts "  trunk $name has no [join $trunk_layers -] routing setting"
    }
    # A trunk that also drives register or macro clock pins is held to the
    # same rule; it is counted to show that the definition covers it.
    set sinks 0
    set macro_sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {![is_clock_cell [$master getName]]} {
            incr sinks
            if {[$master isBlock]} {
                incr macro_sinks
            }
        }
    }
    if {$sinks > 0} {
        incr mixed_trunks
    }
    if {$macro_sinks > 0} {
        incr macro_trunks
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        continue
    }
    incr routed
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getBBox]
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set layer [[$shape getTechLayer] getName]
        if {$layer in $trunk_layers} {
            continue
        }
        set access 0
        if {[$shape getLength] <= $access_length} {
            foreach pin $pins {
                if {[$shape xMin] <= [$pin xMax] + $access_reach && [$shape xMax] >= [$pin xMin] - $access_reach &&
                    [$shape yMin] <= [$pin yMax] + $access_reach && [$shape yMax] >= [$pin yMin] - $access_reach} {
                    set access 1
                    break
                }
            }
        }
        if {!$access} {
            set off_layer_um [expr {$off_layer_um + [microns [$shape getLength]]}]
            incr off_layer_segments
            dict incr off_layer_nets $name
        }
    }
}
if {[llength $trunks] == 0} {
    problem "no trunk nets found in the clock network"
}
puts [format "trunk nets: %d, routed %d, rule %s, %d segments off the rule outside pin access" \
    [llength $trunks] $routed [join $trunk_layers -] $off_layer_segments]
puts [format "trunk nets that also drive register or macro clock pins: %d, of them with a macro clock pin: %d" \
    $mixed_trunks $macro_trunks]
if {$routed == 0} {
    puts "  no trunk is routed yet: the count covers the routing setting and any wire present"
}
set listed 0
foreach name [lsort [dict keys $off_layer_nets]] {
    if {[incr listed] > 20} {
        puts "  and [expr {[dict size $off_layer_nets] - 20}] more trunks with wire off the rule"
        break
    }
    puts "  trunk $name: [dict get $off_layer_nets $name] segments off [join $trunk_layers -]"
}
dict set counts trunk_unset     $unset_trunks
dict set counts trunk_wire_off  [expr {round(ceil($off_layer_um))}]

# ============================================================================
# Rule 2: padding
# ============================================================================

set padded [dict create]
foreach master [block_property dfm_padded_masters] {
    dict set padded $master 1
}
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]

# Cells by row, fill and decap left out since they may stand in the padding.
set by_row [dict create]
set unplaced 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$master getName]
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    if {![$inst isPlaced]} {
        if {[dict exists $padded $name]} {
            incr unplaced
        }
        continue
    }
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [dict exists $padded $name] [$inst getName]]
}
if {$unplaced > 0} {
    problem "$unplaced cells of padded masters are not placed"
}

set padding_violations 0
set padded_cells 0
set shown 0
dict for {y cells} $by_row {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $cells $index] x_low x_high is_padded name
        if {!$is_padded} {
            continue
        }
        incr padded_cells
        set close 0
        if {$index > 0 && $x_low - [lindex $cells [expr {$index - 1}] 1] < $site_width} {
            set close 1
        }
        if {$index < $count - 1 && [lindex $cells [expr {$index + 1}] 0] - $x_high < $site_width} {
            set close 1
        }
        if {$close} {
            incr padding_violations
            if {$shown < 10} {
                puts "  padding: $name at [microns $x_low] [microns $y]"
                incr shown
            }
        }
    }
}
puts "padded cells placed: $padded_cells"
if {$padded_cells == 0} {
    problem "no placed cell of a padded master"
}
dict set counts padding $padding_violations

# ============================================================================
# Rule 3: shapes on reserved tracks
# ============================================================================

set tech [[ord::get_db] getTech]
set die  [[block] getDieArea]
set reserved [dict create]
foreach {name step} [block_property dfm_reserved_tracks] {
    set layer [$tech findLayer $name]
    set grid  [[block] findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    if {[llength $tracks] < 2} {
        problem "no track grid on $name"
        continue
    }
    set first [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $first}]
    dict set reserved $name [list $first [expr {$pitch * $step}] [expr {[$layer getWidth] / 2}] $horizontal [llength $tracks] $step]
}

# A shape is on a reserved track where its extent across the layer meets the
# track's wire.
proc on_reserved {layer x_low y_low x_high y_high} {
    if {![dict exists $::reserved $layer]} {
        return 0
    }
    lassign [dict get $::reserved $layer] first period half horizontal
    if {$horizontal} {
        set low $y_low
        set high $y_high
    } else {
        set low $x_low
        set high $x_high
    }
    set index [expr {int(ceil(double($low - $half - $first) / $period))}]
    set track [expr {$first + $index * $period}]
    return [expr {$track - $half < $high && $track + $half > $low}]
}

# Blockages on every reserved track, over the whole die.
set blocked 0
dict for {name spec} $reserved {
    lassign $spec first period half horizontal track_count step
    set expected [expr {($track_count + $step - 1) / $step}]
    set found 0
    foreach obstruction [[block] getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne $name} {
            continue
        }
        if {$horizontal} {
            set full [expr {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]}]
        } else {
            set full [expr {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]}]
        }
        if {$full && [on_reserved $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            incr found
        }
    }
    puts "reserved $name tracks: $expected, blocked over the die: $found"
    incr blocked [expr {$expected - $found}]
}
dict set counts reserved_unblocked $blocked

set on_tracks 0
set checked 0
proc count_box {layer x_low y_low x_high y_high what} {
    incr ::checked
    if {[on_reserved $layer $x_low $y_low $x_high $y_high]} {
        incr ::on_tracks
        if {$::on_tracks <= 10} {
            puts "  reserved track: $what on $layer at [microns $x_low] [microns $y_low]"
        }
    }
}

foreach net [[block] getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                lassign [$box getViaXY] x y
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                foreach via_box [$via getBoxes] {
                    set layer [[$via_box getTechLayer] getName]
                    count_box $layer [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                        [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}] "via of [$net getName]"
                }
            } else {
                count_box [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                    "strap of [$net getName]"
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                foreach via_box [$via getBoxes] {
                    count_box [[$via_box getTechLayer] getName] [expr {$x + [$via_box xMin]}] \
                        [expr {$y + [$via_box yMin]}] [expr {$x + [$via_box xMax]}] \
                        [expr {$y + [$via_box yMax]}] "via of [$net getName]"
                }
            } else {
                count_box [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] "wire of [$net getName]"
            }
        }
    }
}
foreach bterm [[block] getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            count_box [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                "pin [$bterm getName]"
        }
    }
}
foreach inst [[block] getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set transform [$inst getTransform]
    set master [$inst getMaster]
    foreach obstruction [$master getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer eq "NULL" || ![dict exists $reserved [$layer getName]]} {
            continue
        }
        set rect [$obstruction getBox]
        $transform apply $rect
        count_box [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] "obstruction of [$inst getName]"
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || ![dict exists $reserved [$layer getName]]} {
                    continue
                }
                set rect [$box getBox]
                $transform apply $rect
                count_box [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] "pin of [$inst getName]"
            }
        }
    }
}
puts "shapes checked against reserved tracks: $checked"
dict set counts reserved_shapes $on_tracks

# ============================================================================
# Result
# ============================================================================

puts ""
puts [format "%-22s %10s" count value]
dict for {name value} $counts {
    puts [format "%-22s %10d" $name $value]
}
if {[llength $problems] > 0} {
    puts "DFM COUNT FAILED: [llength $problems] count(s) could not be made"
    exit 2
}
set total 0
dict for {name value} $counts {
    incr total $value
}
if {$total > 0} {
    puts "DFM COUNT FAILED: non-zero counts"
    exit 1
}
puts "DFM COUNT PASSED: every count is zero"
