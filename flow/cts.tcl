# ----------------------------------------------------------------------------
# cts.tcl    Clock trees, root delay, SRAM taps and repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

set corners {ss ff}
open_stage_corners place $corners 0
clock_wire_on_m5

# ============================================================================
# Clock gates
# ============================================================================

# Each gate is moved to the median of its registers, so that its own branch
# stays short and the trunk reaches it on M5 and M6. The SRAM clock gates
# are placed with their taps further down.
proc drives_macro {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

set moved 0
foreach inst [[block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [drives_macro [$output getNet]]} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] == 0} {
        continue
    }
    set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
}
puts "clock gates moved to the median of their registers: $moved"
detailed_placement

# ============================================================================
# SRAM clock pins
# ============================================================================

# The tree builder would balance the 18 macros on a branch of their own,
# apart from the registers. Each macro clock comes from a clock gate, and
# the gates' clock pins and the macro pins are taken off their nets here.
# Once the tree is built each gate is joined to it, and drives a buffer
# beside each of its macro pins.
set sram_gates [dict create]
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "macro [$inst getName] has no clock connection"
    }
    set gate ""
    foreach driver [[$iterm getNet] getITerms] {
        if {[$driver getIoType] eq "OUTPUT" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set gate [$driver getInst]
        }
    }
    if {$gate eq ""} {
        error "macro [$inst getName] is not clocked through a clock gate"
    }
    dict lappend sram_gates [$gate getName] $iterm
}
set sram_roots [dict create]
dict for {name iterms} $sram_gates {
    set input [[[block] findInst $name] findITerm CLK]
    dict set sram_roots $name [[$input getNet] getName]
    $input disconnect
    foreach iterm $iterms {
        $iterm disconnect
    }
}
puts "SRAM clock pins taken off the clock: [llength [concat {*}[dict values $sram_gates]]] behind [dict size $sram_gates] gates"

# ============================================================================
# Short rows
# ============================================================================

# Run r19 failed IR on VSS at the east end of a channel row, 15.12 um between
# the node queue and a tmin/tmax macro, where a BUFx12 leaf stood with repair
# buffers. Such a row segment draws on the rails of its own short span only.
# Clock buffers and inverters above x4 are kept off segments under 20 um:
# every channel row is 15.12 um and every other segment at least 21.7 um.
set short_row_um 20.0

set rows_at [dict create]
foreach row [[block] getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_ys [lsort -integer [dict keys $rows_at]]

# Length of the row segment under a cell's centre, 0 where there is none.
proc row_length {inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set index [lsearch -sorted -integer -bisect $::row_ys $y]
    if {$index < 0} {
        return 0.0
    }
    foreach span [dict get $::rows_at [lindex $::row_ys $index]] {
        lassign $span low high
        if {$x >= $low && $x < $high} {
            return [microns [expr {$high - $low}]]
        }
    }
    return 0.0
}

# Drive strength in the master's name: 12 for BUFx12f, 0.67 for INVxp67.
proc drive {master} {
    if {![regexp {x([0-9]*)(?:p([0-9]+))?} $master -> whole fraction] || "$whole$fraction" eq ""} {
        return 0.0
    }
    return [expr {($whole eq "" ? 0 : $whole) + ($fraction eq "" ? 0 : double("0.$fraction"))}]
}

proc short_row_cells {} {
    set cells {}
    foreach net [clock_network_nets] {
        foreach iterm [$net getITerms] {
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm getIoType] eq "INPUT" && [is_clock_cell $master] && ![string match ICG* $master] &&
                [drive $master] > 4 && [row_length $inst] < $::short_row_um} {
                lappend cells $inst
            }
        }
    }
    return [lsort -unique $cells]
}

# The loads are cut into groups along the longer side of their spread, one
# a copy, each group with an equal share of the load: pin capacitance and
# 0.2 fF a micron of wire from the cell. The cell keeps the first group, and
# the copies stand where it stands: a cell that drives a long wire from a
# gate must stay at the gate (copies put at the centres of their loads left
# an ICGx1 to drive 50 um, and the tree came 264 ps later). An f cell is
# split into BUFx4f, whose intrinsic delay is as short as its own.
proc split_clock_cell {inst} {
    set master [[$inst getMaster] getName]
    regexp {_ASAP7_75t_[A-Z]+$} $master suffix
    set input  [[$inst findITerm A] getNet]
    set net    [[$inst findITerm Y] getNet]
    lassign [$inst getLocation] cell_x cell_y
    set loads  {}
    set total  0.0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lassign [$iterm getAvgXY] found x y
            set port [get_property [sta::db_to_sta_pin $iterm] liberty_port]
            set load [expr {0.2 * [microns [expr {abs($x - $cell_x) + abs($y - $cell_y)}]] +
                            ($port eq "" ? 0.0 : [get_property $port capacitance])}]
            lappend loads [list $x $y $iterm $load]
            set total [expr {$total + $load}]
        }
    }
    set needed [expr {int(ceil([drive $master] / 4.0))}]
    set count  [expr {max(1, min($needed, [llength $loads]))}]
    if {[string match INV* $master] || [string match CKINV* $master]} {
        set small INVx4$suffix
    } elseif {[regexp {^BUFx[0-9]+f_} $master]} {
        set small BUFx4f$suffix
    } else {
        set small BUFx4$suffix
    }
    set small [[ord::get_db] findMaster $small]
    set xs [lsort -integer [lmap load $loads {lindex $load 0}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set loads [lsort -integer -index $axis $loads]
    set location [$inst getLocation]
    $inst swapMaster $small
    set part  0
    set sum   0.0
    set out   $net
    set left  [llength $loads]
    set taken 0
    foreach load $loads {
        # A new group starts once this one holds its share, or when each
        # group still to come needs one of the loads left.
        if {$part < $count - 1 && $taken > 0 &&
            ($sum + [lindex $load 3] / 2 > ($part + 1) * $total / $count || $left <= $count - 1 - $part)} {
            incr part
            set cell [odb::dbInst_create [block] $small "[$inst getName]_part$part"]
            set out  [odb::dbNet_create [block] "[$net getName]_part$part"]
            $out setSigType CLOCK
            if {[$net getNonDefaultRule] ne "NULL"} {
                $out setNonDefaultRule [$net getNonDefaultRule]
            }
            [$cell findITerm A] connect $input
            [$cell findITerm Y] connect $out
            $cell setLocation {*}$location
            $cell setPlacementStatus PLACED
            set taken 0
        }
        if {$out ne $net} {
            set load_inst [[lindex $load 2] getInst]
            set kept [$load_inst isDoNotTouch]
            $load_inst setDoNotTouch 0
            [lindex $load 2] disconnect
            [lindex $load 2] connect $out
            $load_inst setDoNotTouch $kept
        }
        set sum [expr {$sum + [lindex $load 3]}]
        incr left -1
        incr taken
    }
    return [expr {$part + 1}]
}

# Registers on short rows get BUFx4 leaf buffers of their own, up to 8
# within 8 um, and the tree is then built with the short rows blocked, so
# that it drives those buffers from longer rows as leaves of its own. A
# tree built over the short rows put 579 buffers above x4 on them, and only
# 67 of the 746 of release 2.0 stood within 10 um of a longer row. Split
# into x4 copies after the tree, they cost the routed clk tree 36 ps of
# skew at SS. With leaf buffers of 16 registers within 12 um, which the
# tree builder then buffered again, the routed tree had 17 ps more skew
# than before the rule.
proc cluster_sinks {items} {
    set xs [lsort -integer [lmap item $items {lindex $item 0}]]
    set ys [lsort -integer [lmap item $items {lindex $item 1}]]
    set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $items] <= 8 && max($width, $height) <= [dbu 8.0]} {
        return [list $items]
    }
    set items [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set half [expr {[llength $items] / 2}]
    return [concat [cluster_sinks [lrange $items 0 [expr {$half - 1}]]] [cluster_sinks [lrange $items $half end]]]
}

set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set clock_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_nets [[block] findNet [get_full_name $source]]
    }
}
foreach inst [[block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        lappend clock_nets [[$inst findITerm GCLK] getNet]
    }
}
set short_leaves {}
foreach net $clock_nets {
    set items {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm getIoType] ne "INPUT" || [$master isBlock] || [string match ICG* [$master getName]] ||
            [[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {[row_length [$iterm getInst]] < $short_row_um} {
            lappend items [list $x $y $iterm]
        }
    }
    if {[llength $items] == 0} {
        continue
    }
    foreach group [cluster_sinks $items] {
        set index  [llength $short_leaves]
        set buffer [odb::dbInst_create [block] $leaf_master short_row_leaf_$index]
        set leaf   [odb::dbNet_create [block] short_row_clk_$index]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $leaf
        foreach item $group {
            [lindex $item 2] disconnect
            [lindex $item 2] connect $leaf
        }
        set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend short_leaves $buffer
    }
}
connect_supplies
detailed_placement
foreach buffer $short_leaves {
    $buffer setDoNotTouch 1
}
puts "registers on short rows: [llength $short_leaves] BUFx4 leaf buffers"

set short_blockages {}
foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[microns [$box dx]] < $short_row_um} {
        lappend short_blockages [odb::dbBlockage_create [block] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# ============================================================================
# Tree
# ============================================================================

set tree_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set root_cell  BUFx12_ASAP7_75t_L

# The registers are held to 15 ps, well inside the 60 ps target, because
# the early SRAM clocks and the 5% derates on the tree take the rest.
set_cts_config \
    -leaf_gates $short_leaves \
    -skip_nets  [lmap buffer $short_leaves {[[$buffer findITerm Y] getNet] getName}]
clock_tree_synthesis \
    -buf_list  $tree_cells \
    -root_buf  $root_cell \
    -max_skew  15
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach clock {clk clk_reg} {
    lassign [sampled_latency [get_clocks $clock] ss 4] mean low high count
    puts [format "%s tree at ss: mean %.1f ps, %.1f to %.1f ps over %d registers" $clock $mean $low $high $count]
}

# The tree builder leaves its cells overlapping, and legalization pushed 59
# of those above x4 from the ends of longer rows onto short ones in a
# trial, where splitting them cost 22 ps of skew. Each such cell goes to
# the free sites on a longer row nearest to where the tree builder put it,
# within 10 um, two sites clear of its neighbours on each side. Every cell
# above x4 of the tree is then held in place until the end of the stage.
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
set built_at [dict create]
foreach inst [concat {*}[lmap net [clock_network_nets] {lmap iterm [$net getITerms] {$iterm getInst}}]] {
    dict set built_at $inst [$inst getLocation]
}
foreach blockage $short_blockages {
    odb::dbBlockage_destroy $blockage
}
connect_supplies
detailed_placement

proc free_site {inst x y} {
    set width [[$inst getMaster] getWidth]
    set site  $::site_width
    set best  ""
    foreach row_y $::row_ys {
        if {abs($row_y - $y) > [dbu 10.0]} {
            continue
        }
        set taken [lsort -integer -index 0 [dict get $::occupied $row_y]]
        foreach span [dict get $::rows_at $row_y] {
            lassign $span low high
            if {[microns [expr {$high - $low}]] < $::short_row_um} {
                continue
            }
            set start $low
            foreach cell [concat $taken [list [list $high $high]]] {
                lassign $cell cell_low cell_high
                if {$cell_high <= $start || $cell_low < $low} {
                    continue
                }
                set gap_low  [expr {$start + 2 * $site}]
                set gap_high [expr {min($cell_low, $high) - 2 * $site - $width}]
                if {$gap_high >= $gap_low} {
                    set spot [expr {min(max($x, $gap_low), $gap_high)}]
                    set spot [expr {$low + (($spot - $low + $site - 1) / $site) * $site}]
                    if {$spot <= $gap_high} {
                        set cost [expr {abs($spot - $x) + abs($row_y - $y)}]
                        if {$best eq "" || $cost < [lindex $best 0]} {
                            set best [list $cost $spot $row_y]
                        }
                    }
                }
                set start [expr {max($start, $cell_high)}]
                if {$start >= $high} {
                    break
                }
            }
        }
    }
    return $best
}

set occupied [dict create]
foreach row_y $row_ys {
    dict set occupied $row_y {}
}
set row_orients [dict create]
foreach row [[block] getRows] {
    dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}
foreach inst [[block] getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] && [dict exists $occupied [$box yMin]]} {
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set moved 0
foreach inst [short_row_cells] {
    if {![dict exists $built_at $inst]} {
        continue
    }
    lassign [dict get $built_at $inst] x y
    set spot [free_site $inst $x $y]
    if {$spot eq ""} {
        continue
    }
    lassign $spot cost spot_x spot_y
    $inst setOrient [dict get $row_orients $spot_y]
    $inst setLocation $spot_x $spot_y
    dict lappend occupied $spot_y [list $spot_x [expr {$spot_x + [[$inst getMaster] getWidth]}]]
    incr moved
}
estimate_parasitics -placement
puts "clock cells above x4 moved off short rows after legalization: $moved"

set short_cells [short_row_cells]
foreach inst $short_cells {
    split_clock_cell $inst
}
if {[llength $short_cells] > 0} {
    detailed_placement
}
puts "clock cells above x4 on rows under $short_row_um um after the tree: [llength $short_cells], split"

# ============================================================================
# Clock cells along the rails
# ============================================================================

# Run r25 failed IR on VDD at 2.97% where the gated-branch roots of the
# row's child lanes stood side by side: drive 62 of clock cells above x4 on
# 5.4 um of one rail, which the M1 and M2 rails carry between two M5 stubs.
# Each such cell is moved, nearest first within 10 um, until no rail holds
# more than 24 of drive within half a stub pitch of any cell's centre.
set rail_window_um 2.688
set rail_drive_cap 24.0

proc spread_cells {} {
    set cells {}
    foreach net [clock_network_nets] {
        foreach iterm [$net getITerms] {
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm getIoType] eq "INPUT" && [is_clock_cell $master] && ![string match ICG* $master] &&
                [drive $master] > 4} {
                lappend cells $inst
            }
        }
    }
    return [lsort -unique $cells]
}

proc rail_load {rail x skip} {
    set load 0.0
    if {[dict exists $::rail_cells $rail]} {
        foreach item [dict get $::rail_cells $rail] {
            lassign $item inst centre strength
            if {$inst ne $skip && abs($centre - $x) <= $::rail_window} {
                set load [expr {$load + $strength}]
            }
        }
    }
    return $load
}

# Most drive within the window of the cell, or of any clock cell that it
# would stand beside, with the cell at x and y
proc place_load {inst x y} {
    set width    [[$inst getMaster] getWidth]
    set height   [[$inst getMaster] getHeight]
    set centre   [expr {$x + $width / 2}]
    set strength [drive [[$inst getMaster] getName]]
    set most 0.0
    foreach rail [list $y [expr {$y + $height}]] {
        set most [expr {max($most, [rail_load $rail $centre $inst] + $strength)}]
        if {![dict exists $::rail_cells $rail]} {
            continue
        }
        foreach item [dict get $::rail_cells $rail] {
            lassign $item other other_centre
            if {$other ne $inst && abs($other_centre - $centre) <= 2 * $::rail_window} {
                set load [rail_load $rail $other_centre $inst]
                if {abs($other_centre - $centre) <= $::rail_window} {
                    set load [expr {$load + $strength}]
                }
                set most [expr {max($most, $load)}]
            }
        }
    }
    return $most
}

proc rail_peak {inst} {
    set box      [$inst getBBox]
    set centre   [expr {([$box xMin] + [$box xMax]) / 2}]
    set strength [drive [[$inst getMaster] getName]]
    return [expr {max([rail_load [$box yMin] $centre $inst], [rail_load [$box yMax] $centre $inst]) + $strength}]
}

proc rail_add {inst sign} {
    set box      [$inst getBBox]
    set centre   [expr {([$box xMin] + [$box xMax]) / 2}]
    set strength [drive [[$inst getMaster] getName]]
    foreach rail [list [$box yMin] [$box yMax]] {
        if {$sign > 0} {
            dict lappend ::rail_cells $rail [list $inst $centre $strength]
        } else {
            set kept {}
            foreach item [dict get $::rail_cells $rail] {
                if {[lindex $item 0] ne $inst} {
                    lappend kept $item
                }
            }
            dict set ::rail_cells $rail $kept
        }
    }
}

proc spread_site {inst x y} {
    set width [[$inst getMaster] getWidth]
    set site  $::site_width
    set reach [dbu 10.0]
    set best  ""
    foreach row_y $::row_ys {
        if {abs($row_y - $y) > $reach} {
            continue
        }
        set taken [lsort -integer -index 0 [dict get $::occupied $row_y]]
        foreach span [dict get $::rows_at $row_y] {
            lassign $span low high
            if {[microns [expr {$high - $low}]] < $::short_row_um || $high < $x - $reach || $low > $x + $reach} {
                continue
            }
            set start $low
            foreach cell [concat $taken [list [list $high $high]]] {
                lassign $cell cell_low cell_high
                if {$cell_high <= $start || $cell_low < $low} {
                    continue
                }
                set gap_low  [expr {$start + 2 * $site}]
                set gap_high [expr {min($cell_low, $high) - 2 * $site - $width}]
                if {$gap_high >= $gap_low && $gap_high >= $x - $reach && $gap_low <= $x + $reach} {
                    for {set step -10} {$step <= 10} {incr step} {
                        set spot [expr {min(max($x + $step * [dbu 1.0], $gap_low), $gap_high)}]
                        set spot [expr {$low + (($spot - $low + $site - 1) / $site) * $site}]
                        if {$spot > $gap_high} {
                            continue
                        }
                        set cost [expr {abs($spot - $x) + abs($row_y - $y)}]
                        if {($best eq "" || $cost < [lindex $best 0]) && [place_load $inst $spot $row_y] <= $::rail_drive_cap} {
                            set best [list $cost $spot $row_y]
                        }
                    }
                }
                set start [expr {max($start, $cell_high)}]
                if {$start >= $high} {
                    break
                }
            }
        }
    }
    return $best
}

set rail_window [dbu $rail_window_um]
set occupied [dict create]
foreach row_y $row_ys {
    dict set occupied $row_y {}
}
foreach inst [[block] getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] && [dict exists $occupied [$box yMin]]} {
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set rail_cells [dict create]
set spread_list [spread_cells]
foreach inst $spread_list {
    rail_add $inst 1
}
proc over_cap {} {
    set over {}
    foreach inst $::spread_list {
        set load [rail_peak $inst]
        if {$load > $::rail_drive_cap} {
            lappend over [list $load $inst]
        }
    }
    return [lsort -real -decreasing -index 0 $over]
}

set over [over_cap]
set first_over [llength $over]
set most [expr {$first_over > 0 ? [lindex $over 0 0] : 0}]
set spread 0
for {set pass 0} {$pass < 6 && [llength $over] > 0} {incr pass} {
    foreach item $over {
        set inst [lindex $item 1]
        if {[rail_peak $inst] <= $rail_drive_cap} {
            continue
        }
        set box  [$inst getBBox]
        set spot [spread_site $inst [$box xMin] [$box yMin]]
        if {$spot eq ""} {
            continue
        }
        lassign $spot cost spot_x spot_y
        rail_add $inst -1
        $inst setOrient [dict get $row_orients $spot_y]
        $inst setLocation $spot_x $spot_y
        rail_add $inst 1
        dict lappend occupied $spot_y [list $spot_x [expr {$spot_x + [[$inst getMaster] getWidth]}]]
        incr spread
    }
    set over [over_cap]
}
estimate_parasitics -placement
puts [format "clock cells above x4 along the rails: %d over a drive of %.0f (most %.0f), %d moves in %d passes, %d over after (most %.0f)" \
    $first_over $rail_drive_cap $most $spread $pass [llength $over] [expr {[llength $over] > 0 ? [lindex $over 0 0] : 0}]]
set held_cells {}
foreach net [clock_network_nets] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm getIoType] eq "INPUT" && [is_clock_cell $master] && ![string match ICG* $master] &&
            [drive $master] > 4 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held_cells $inst
        }
    }
}
set held_cells [lsort -unique $held_cells]

# ============================================================================
# Scan order by clock tree
# ============================================================================

# The chains were stitched by location before the tree existed, so a shift
# path often joins two flops whose clocks part near the root. With the 5%
# derates such a path misses hold at once. Each chain is therefore ordered
# again along the tree, and keeps its own flops.

# The next flop of a chain, or the scan output, seen from a net through
# the buffers and inverter pairs that repair put on the way; the cells
# passed are returned.
proc chain_next {net tail} {
    set queue [list [list $net {} 0]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net passed inverted
        set queue [lrange $queue 1 end]
        if {!$inverted} {
            if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $tail] >= 0} {
                return [list out {} $passed]
            }
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "SI" &&
                    [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                    return [list flop [$iterm getInst] $passed]
                }
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
            if {$cell eq ""} {
                continue
            }
            if {[get_property $cell is_buffer]} {
                set flip 0
            } elseif {[get_property $cell is_inverter]} {
                set flip 1
            } else {
                continue
            }
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend queue [list [$output getNet] [concat $passed [list $inst]] [expr {$inverted ^ $flip}]]
            }
        }
    }
    return {}
}

# Buffers and inverters left without loads once the chains are joined anew
# are removed.
proc sweep_buffers {names} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach name [lsort -unique $names] {
            set inst [[block] findInst $name]
            if {$inst eq "NULL"} {
                continue
            }
            set net [[$inst findITerm Y] getNet]
            set loads [llength [$net getBTerms]]
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] eq "INPUT"} {
                    incr loads
                }
            }
            if {$loads == 0} {
                # A scan output's own buffer is kept from repair, but once
                # its port has moved to the new chain end it drives nothing.
                $inst setDoNotTouch 0
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr removed
                set again 1
            }
        }
    }
    return $removed
}

# Clock nets from the port down to a net, through buffers and gates.
set ancestry [dict create]
proc clock_ancestry {net} {
    set name [$net getName]
    if {[dict exists $::ancestry $name]} {
        return [dict get $::ancestry $name]
    }
    set path [list $name]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            continue
        }
        foreach pin {A CLK} {
            set input [[$iterm getInst] findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set path [concat [clock_ancestry [$input getNet]] [list $name]]
                break
            }
        }
    }
    dict set ::ancestry $name $path
    return $path
}

# Flops are ordered by the first place of each of their clock nets in the
# old chain, from the root down, so that shift paths between subtrees are
# taken as high in the tree as they can be and as seldom.
proc compare_ancestry {a b} {
    foreach i [lindex $a 0] j [lindex $b 0] {
        if {$i eq ""} {
            return -1
        }
        if {$j eq ""} {
            return 1
        }
        if {$i != $j} {
            return [expr {$i < $j ? -1 : 1}]
        }
    }
    return [expr {[lindex $a 1] - [lindex $b 1]}]
}

set reordered {}
set hops_before 0
set hops_after  0
set passed_buffers {}
set chain_index 0
while {[set port [[block] findBTerm "scan_in\[$chain_index\]"]] ne "NULL"} {
    set tail_name "scan_out\[$chain_index\]"
    set net   [$port getNet]
    set head  ""
    set flops {}
    while {1} {
        set next [chain_next $net $tail_name]
        if {$next eq ""} {
            error "chain $chain_index ends after [llength $flops] flops without reaching $tail_name"
        }
        lassign $next kind inst passed
        if {$head ne ""} {
            lappend passed_buffers {*}[lmap cell $passed {$cell getName}]
        } elseif {[llength $passed] > 0} {
            set head [[[lindex $passed end] findITerm Y] getNet]
        } else {
            set head $net
        }
        if {$kind eq "out"} {
            break
        }
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }

    set first [dict create]
    set keys {}
    set index 0
    foreach inst $flops {
        set path [clock_ancestry [[$inst findITerm CLK] getNet]]
        foreach name $path {
            if {![dict exists $first $name]} {
                dict set first $name $index
            }
        }
        lappend keys [list $path $index $inst]
        incr index
    }
    set keys [lmap entry $keys {
        lassign $entry path index inst
        list [lmap name $path {dict get $first $name}] $index $inst
    }]
    set order [lmap entry [lsort -command compare_ancestry $keys] {lindex $entry 2}]

    foreach {list counter} [list $flops hops_before $order hops_after] {
        set previous_path ""
        foreach inst $list {
            set path [clock_ancestry [[$inst findITerm CLK] getNet]]
            if {$previous_path ne "" && [lindex $path end-1] ne [lindex $previous_path end-1]} {
                incr $counter
            }
            set previous_path $path
        }
    }

    set previous $head
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set tail [[block] findBTerm $tail_name]
    $tail disconnect
    $tail connect $previous
    lappend reordered [list $chain_index [clock_port [[[lindex $order 0] findITerm CLK] getNet]] $order]
    incr chain_index
}
set removed [sweep_buffers $passed_buffers]
puts "scan chains ordered by clock tree: $chain_index, shift paths between the parents of leaf nets $hops_before before, $hops_after after"
puts "cells on the old shift paths: [llength [lsort -unique $passed_buffers]], removed as unloaded: $removed"

set handle [open [file join $pnr_dir $design.cts.chains] w]
puts $handle "# $design scan chains, ordered along the clock tree in the clock tree stage"
puts $handle "# Each chain runs scan_in to scan_out through the flops listed, SI to QN."
puts $handle "# Every flop inverts, so a chain of odd length inverts the shifted data."
puts $handle "# chain  clock    length  in           out"
foreach entry $reordered {
    lassign $entry index clock order
    puts $handle [format "chain %-3d %-8s %6d  scan_in\[%d\] scan_out\[%d\]" \
        $index $clock [llength $order] $index $index]
    foreach inst $order {
        puts $handle "  [$inst getName]"
    }
}
close $handle

# ============================================================================
# Root delay
# ============================================================================

# Buffers are added between each clock port and its tree while the mean
# insertion delay at ss stays more than half a buffer under the
# specification's 380 ps. They are kept from repair, which would take them
# out again. Extraction after routing reads the clk tree 8 to 10 ps faster
# than this placement estimate (runs r04 and r05), so its estimate is aimed
# 9 ps higher. The short clk_reg tree reads the same in both.
set insertion_target 380.0
set routing_offset   {clk 9.0 clk_reg 0.0}
set delay_cell       BUFx4_ASAP7_75t_L

foreach clock {clk clk_reg} {
    set port  [[block] findBTerm $clock]
    set box   [[lindex [$port getBPins] 0] getBBox]
    set core  [[block] getCoreArea]
    set x     [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y     [microns [expr {[$core yMax] - [dbu 2.0]}]]
    lassign [sampled_latency [get_clocks $clock] ss 4] mean
    set added 0
    set step  24.0
    set aim   [expr {$insertion_target + [dict get $routing_offset $clock]}]
    while {$aim - $mean > $step / 2} {
        set before $mean
        set buffer [insert_buffer -net [[$port getNet] getName] -buffer_cell $delay_cell \
            -location [list $x [expr {$y - 0.27 * $added}]] \
            -buffer_name ${clock}_root_delay -net_name ${clock}_root]
        set_dont_touch $buffer
        incr added
        estimate_parasitics -placement
        lassign [sampled_latency [get_clocks $clock] ss 4] mean
        set step [expr {$mean - $before}]
        if {$step <= 0.0} {
            error "root delay buffer on $clock added no delay"
        }
    }
    puts [format "%s root delay: %d buffers of %.1f ps, mean insertion %.1f ps at ss" $clock $added $step $mean]
}

# ============================================================================
# SRAM taps
# ============================================================================

# A macro clock pin loads 25 fF, as much as 50 flops, so each one gets a
# buffer of its own beside the pin, driven by the macro's clock gate. The
# gate stands at a trunk net of the tree, never behind another gate, chosen
# so that its pins come closest to 20 ps before the registers' mean. The
# read cycle then gains that time, and the SRAM inputs need less hold
# padding. The gate and its long wire add some 40 ps to the buffered feed
# of release 1.1, so the tap lies that much higher in the tree. The buffer
# is a BUFx4f, because most pins face a channel and the buffer stands on
# its short rows.
set sram_early 20.0
set sram_cell  BUFx4f_ASAP7_75t_L
set gate_cells {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
set gate_slew  45.0
lassign [sampled_latency [get_clocks clk] ss 4] mean low high
set target [expr {max($mean - $sram_early, $high - 55.0)}]
puts [format "SRAM clock target at ss: %.1f ps (registers %.1f to %.1f ps, mean %.1f ps)" $target $low $high $mean]

# Trunk nets below a clock net, through buffers only, with the arrival at
# their driver and its place.
proc tree_taps {root clock} {
    set taps {}
    set queue [list $root]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set trunk 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![is_clock_cell $master] || [string match ICG* $master]} {
                continue
            }
            set trunk 1
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver $iterm
            }
        }
        if {!$trunk || $driver eq ""} {
            continue
        }
        set arrival [rise_latency $clock [sta::db_to_sta_pin $driver] ss]
        if {$arrival eq ""} {
            continue
        }
        lassign [$driver getAvgXY] found x y
        lappend taps [list $net $arrival $x $y]
    }
    return $taps
}

# The gate stands at its tap's driver; detailed placement moves it to the
# nearest free site.
proc place_at_tap {inst tap} {
    lassign $tap net arrival x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Arrivals at a gate's macro pins, their worst distance from the target,
# and the greatest slew at its buffers' inputs.
proc gate_figures {pins buffers} {
    set arrivals [lmap iterm $pins {rise_latency [get_clocks clk] [sta::db_to_sta_pin $iterm] ss}]
    set error [tcl::mathfunc::max {*}[lmap arrival $arrivals {expr {abs($arrival - $::target)}}]]
    set slew 0.0
    foreach buffer $buffers {
        set pin [get_pins -of_objects [get_cells [$buffer getName]] -filter "direction == input"]
        set slew [expr {max($slew, [get_property $pin slew_max] * 1.0)}]
    }
    return [list $arrivals $error $slew]
}

# A far tap pays 0.1 ps a micron from the buffers' centre, to keep the
# gate's wire short.
proc tap_cost {tap x y error} {
    lassign $tap net arrival tap_x tap_y
    return [expr {$error + 0.1 * [microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]}]
}

set master [[ord::get_db] findMaster $sram_cell]
set sram_taps {}
set index 0
foreach name [lsort -dictionary [dict keys $sram_gates]] {
    set gate  [[block] findInst $name]
    set root  [[block] findNet [dict get $sram_roots $name]]
    if {$root eq "NULL"} {
        error "clock net [dict get $sram_roots $name] of $name is gone after the tree"
    }
    set taps [tree_taps $root [get_clocks clk]]
    if {[llength $taps] == 0} {
        error "no trunk under [$root getName] for $name"
    }
    set gate_net [[$gate findITerm GCLK] getNet]
    $gate_net setSigType CLOCK
    set buffers {}
    set xs {}
    set ys {}
    foreach iterm [dict get $sram_gates $name] {
        set macro [$iterm getInst]
        lassign [$iterm getAvgXY] found x y
        set macro_box [$macro getBBox]
        # The pins face the channel: the buffer goes just outside the halo.
        if {abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax])} {
            set buffer_x [expr {[$macro_box xMin] - [dbu 1.2] - [$master getWidth]}]
        } else {
            set buffer_x [expr {[$macro_box xMax] + [dbu 1.2]}]
        }
        set buffer [odb::dbInst_create [block] $master sram_clock_buffer_$index]
        set net [odb::dbNet_create [block] sram_clock_$index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        [$buffer findITerm A] connect $gate_net
        $buffer setLocation $buffer_x $y
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
        lappend xs $buffer_x
        lappend ys $y
        incr index
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lappend sram_taps [list $name $gate [dict get $sram_gates $name] $buffers $x $y $taps]
}

# The smallest gate whose slew at its buffers stays under the target, or
# else the largest; the figures are those of the gate left in place.
proc size_gate {gate pins buffers} {
    foreach cell $::gate_cells {
        $gate swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        set figures [gate_figures $pins $buffers]
        if {[lindex $figures 2] <= $::gate_slew} {
            break
        }
    }
    return $figures
}

# Each gate first takes the tap that a guess of 90 ps from tap to pin ranks
# best. It then tries the ten taps that its measured delay there ranks
# best, each with its own gate size, and keeps the one whose latest or
# earliest pin lies closest to the target. Slew over 60 ps costs 0.5 ps a
# picosecond, as it spreads the pins apart between the corners.
for {set index 0} {$index < [llength $sram_taps]} {incr index} {
    lassign [lindex $sram_taps $index] name gate pins buffers x y taps
    set input [$gate findITerm CLK]
    set ranked [lsort -real -index 0 [lmap tap $taps {
        list [tap_cost $tap $x $y [expr {abs([lindex $tap 1] + 90.0 - $target)}]] $tap}]]
    set tap [lindex $ranked 0 1]
    $input connect [lindex $tap 0]
    place_at_tap $gate $tap
    lassign [size_gate $gate $pins $buffers] arrivals error slew
    set delay [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] -
                     [rise_latency [get_clocks clk] [sta::db_to_sta_pin $input] ss]}]
    set ranked [lsort -real -index 0 [lmap tap $taps {
        list [tap_cost $tap $x $y [expr {abs([lindex $tap 1] + $delay - $target)}]] $tap}]]
    set best ""
    set best_cost ""
    foreach pair [lrange $ranked 0 9] {
        set candidate [lindex $pair 1]
        $input disconnect
        $input connect [lindex $candidate 0]
        place_at_tap $gate $candidate
        lassign [size_gate $gate $pins $buffers] arrivals error slew
        set cost [expr {[tap_cost $candidate $x $y $error] + 0.5 * max(0.0, $slew - 60.0)}]
        if {$best_cost eq "" || $cost < $best_cost} {
            set best [list $candidate [$gate getMaster]]
            set best_cost $cost
        }
    }
    lassign $best tap gate_master
    $input disconnect
    $input connect [lindex $tap 0]
    place_at_tap $gate $tap
    $gate swapMaster $gate_master
    lset sram_taps $index 6 $tap
}
estimate_parasitics -placement
set_dont_touch [get_cells sram_clock_buffer_*]
foreach entry $sram_taps {
    lassign $entry name gate pins buffers x y tap
    set_dont_touch [get_cells $name]
    lassign [gate_figures $pins $buffers] arrivals error slew
    set distance [microns [expr {abs([lindex $tap 2] - $x) + abs([lindex $tap 3] - $y)}]]
    puts [format "  %-36s %-18s fed from %-24s %6.1f um from its buffers, slew %.1f ps" $name \
        [[$gate getMaster] getName] [[lindex $tap 0] getName] $distance $slew]
    foreach iterm $pins arrival $arrivals {
        puts [format "    %-46s arrival %.1f ps" [[$iterm getInst] getName] $arrival]
    }
}

# ============================================================================
# Repair
# ============================================================================

read_constraints_built
clock_wire_on_m5
connect_supplies
apply_dfm_rules
estimate_parasitics -placement

puts "after the tree, before repair:"
slack_figures $corners

limit_slvt

# Setup repair leaves out its last step, which would close near misses by
# moving the clocks of late registers and spend the skew that the SRAMs
# need.
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 5

connect_supplies
apply_dfm_rules
detailed_placement
check_placement

# scan_en tree
# The tree was sized at placement (place_repair.tcl), timed with scan_en
# released and held to 320 ps over the placement margin of 1.20. The clock
# gates moved above and the new clock cells push its loads and buffers
# aside (6 um and 23 ps more slew on one net in a trial), so it is
# mended again on the legal placement.
set slew_limit      320.0
set estimate_margin 1.20
set scan_en_sizes   {BUFx4 BUFx6f BUFx8 BUFx12 BUFx16f}

proc scan_en_nets {} {
    set nets {}
    set queue [list [[block] findNet scan_en]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return $nets
}

proc worst_slew {net} {
    set worst 0.0
    set worst_pin ""
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            set pin [sta::db_to_sta_pin $iterm]
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
    }
    return [list $worst $worst_pin]
}

# Mends each tree net over the target by one step. Its driver moves to the
# centre of its loads when it stands more than 2 um off it, as it does once
# the clock gates among its loads have moved, and is sized up otherwise.
# Returns how many drivers were changed.
proc mend_scan_en_tree {} {
    set changed 0
    foreach net [scan_en_nets] {
        if {[lindex [worst_slew $net] 0] * $::estimate_margin <= $::slew_limit} {
            continue
        }
        set driver ""
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            } else {
                lassign [$iterm getAvgXY] found x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {$driver eq "" || [llength $xs] == 0 ||
            ![regexp {^(\w+?)(_ASAP7_75t_[A-Z]+)$} [[$driver getMaster] getName] -> base suffix]} {
            continue
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
        set step [lsearch -exact $::scan_en_sizes $base]
        set kept [$driver isDoNotTouch]
        $driver setDoNotTouch 0
        if {abs($x - $driver_x) + abs($y - $driver_y) > [dbu 2.0]} {
            $driver setLocation [expr {$x - [[$driver getMaster] getWidth] / 2}] \
                [expr {$y - [[$driver getMaster] getHeight] / 2}]
            incr changed
        } elseif {$step >= 0 && $step < [llength $::scan_en_sizes] - 1} {
            $driver swapMaster [[ord::get_db] findMaster [lindex $::scan_en_sizes [expr {$step + 1}]]$suffix]
            incr changed
        }
        $driver setDoNotTouch $kept
    }
    return $changed
}

unset_case_analysis [get_ports scan_en]
set mended 0
for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set changed [mend_scan_en_tree]
    if {$changed == 0} {
        break
    }
    incr mended $changed
    connect_supplies
    apply_dfm_rules
    detailed_placement
    check_placement
}
estimate_parasitics -placement
set worst 0.0
set worst_pin ""
set over 0
set nets [scan_en_nets]
foreach net $nets {
    lassign [worst_slew $net] slew pin
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $pin
    }
    if {$slew * $estimate_margin > $slew_limit} {
        incr over
    }
}
puts [format "scan_en tree at SS, released: %d drivers moved or sized, worst slew %.1f ps at %s, %d of %d nets over %.1f ps" \
    $mended $worst $worst_pin $over [llength $nets] [expr {$slew_limit / $estimate_margin}]]
set_case_analysis 0 [get_ports scan_en]

# Repair may size a clock cell up, and legalization may push one onto a
# channel row, so the split is made again on the legal placement.
for {set round 0} {$round < 3 && [llength [set short_cells [short_row_cells]]] > 0} {incr round} {
    foreach inst $short_cells {
        split_clock_cell $inst
    }
    connect_supplies
    apply_dfm_rules
    detailed_placement
    check_placement
    puts "clock cells above x4 on short rows after repair, round [expr {$round + 1}]: [llength $short_cells] split"
    puts "  [lrange [lmap inst $short_cells {$inst getName}] 0 9]"
}
puts "clock cells above x4 on rows under $short_row_um um at the end of the stage: [llength [short_row_cells]]"
foreach inst $held_cells {
    $inst setPlacementStatus PLACED
}

# ============================================================================
# Report
# ============================================================================

proc cts_report {} {
    global corners
    puts "clock tree at ss and ff, parasitics estimated from placement, clock wire on M5"
    cell_figures
    slack_figures $corners
    foreach clock {clk clk_reg} {
        foreach corner $corners {
            lassign [sampled_latency [get_clocks $clock] $corner 4] mean low high count
            puts [format "%s at %s: mean insertion %.1f ps, %.1f to %.1f ps over %d registers" \
                $clock $corner $mean $low $high $count]
        }
    }
    report_clock_skew
    report_clock_latency
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1
}

estimate_parasitics -placement
tee -file [file join $pnr_dir $design.cts_timing.rpt] cts_report

save_stage cts
