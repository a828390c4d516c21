# ----------------------------------------------------------------------------
# spares.tcl    Spare-cell clusters on a regular grid, after global placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_stage global_place

# ============================================================================
# Cluster contents
# ============================================================================

# A cluster covers small logic fixes: an inverter and a buffer (a long leg
# takes the buffers of the clusters on its way as repeaters), the two-input
# gates, the AO/OA family (the kit has no mux cell) and one scan flop. All are LVT at the middle drive
# strength of the sizes that the kit does not exclude. The inputs of every
# spare are tied low by the cluster's own tie cell; only the flop's data
# input is tied, its clock, scan-in and scan-enable are connected.
set spare_flavour L
set spare_logic {
    inv   INVx4     buf   BUFx4
    nand2 NAND2x2   nor2  NOR2x2   and2  AND2x4   or2   OR2x4   xor2 XOR2x2
    ao21  AO21x2    oa21  OA21x2   aoi21 AOI21x1  oai21 OAI21x1
    ao22  AO22x2    aoi22 AOI22x1
}
set spare_flop   {sdff SDFHx2}
set spare_tie    {tielo TIELOx1}

# Grid pitch: each tile of the core is at most this wide and high. A tile
# whose rows cover at least half of it gets a cluster, placed in its rows
# nearest the tile's centre; a cell there lies within about half a tile's
# diagonal (14 um) of it. A tile mostly covered by macros gets one only if
# some of its rows lie further than the reach from every cluster, which
# covers the channels between the macro columns.
set spare_pitch 20.0
set spare_share 0.5
set spare_reach 15.0

proc spare_master {base} {
    set name ${base}_ASAP7_75t_$::spare_flavour
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spare master $name is not in the libraries"
    }
    return $master
}

# ============================================================================
# Rows and tiles
# ============================================================================

set rows {}
set core_x0 1e30
set core_y0 1e30
set core_x1 -1e30
set core_y1 -1e30
foreach row [[block] getRows] {
    set box [$row getBBox]
    set x0 [microns [$box xMin]]
    set x1 [microns [$box xMax]]
    set y0 [microns [$box yMin]]
    set y1 [microns [$box yMax]]
    lappend rows [list $x0 $x1 $y0 $y1]
    set core_x0 [expr {min($core_x0, $x0)}]
    set core_x1 [expr {max($core_x1, $x1)}]
    set core_y0 [expr {min($core_y0, $y0)}]
    set core_y1 [expr {max($core_y1, $y1)}]
}
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch))}]
set lines   [expr {int(ceil(($core_y1 - $core_y0) / $spare_pitch))}]
set tile_w  [expr {($core_x1 - $core_x0) / $columns}]
set tile_h  [expr {($core_y1 - $core_y0) / $lines}]
puts [format "spare grid: %d x %d tiles of %.2f x %.2f um over the core (%.2f, %.2f) to (%.2f, %.2f)" \
    $columns $lines $tile_w $tile_h $core_x0 $core_y0 $core_x1 $core_y1]

# The point of the tile's rows nearest its centre, and the row area inside
# the tile.
proc tile_anchor {tx0 ty0 tx1 ty1} {
    set cx [expr {($tx0 + $tx1) / 2}]
    set cy [expr {($ty0 + $ty1) / 2}]
    set best {}
    set best_distance 1e30
    set area 0.0
    foreach row $::rows {
        lassign $row x0 x1 y0 y1
        set ax0 [expr {max($x0, $tx0)}]
        set ax1 [expr {min($x1, $tx1)}]
        set ay0 [expr {max($y0, $ty0)}]
        set ay1 [expr {min($y1, $ty1)}]
        if {$ax1 <= $ax0 || $ay1 <= $ay0} {
            continue
        }
        set area [expr {$area + ($ax1 - $ax0) * ($ay1 - $ay0)}]
        set px [expr {min(max($cx, $ax0), $ax1)}]
        set py [expr {($y0 + $y1) / 2}]
        set distance [expr {hypot($px - $cx, $py - $cy)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $px $py]
        }
    }
    return [list $best $area]
}

# ============================================================================
# Nets the spares join
# ============================================================================

proc port_net_of {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "port $name has no net"
    }
    return [$bterm getNet]
}
set clk_net     [port_net_of clk]
set clk_reg_net [port_net_of clk_reg]
set scan_en_net [port_net_of scan_en]

# ============================================================================
# Clusters
# ============================================================================

set spare_insts {}
set tie_nets {}

proc create_spare {name base x y} {
    set inst [odb::dbInst_create [block] [spare_master $base] $name]
    if {$inst eq "NULL"} {
        error "could not create spare $name"
    }
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    lappend ::spare_insts $inst
    return $inst
}

# A cluster: the tie cell, the logic spares and the flop, laid out centred
# on the anchor over three rows; detailed placement then takes each to the
# nearest free sites.
proc create_cluster {prefix x y clock_net {with_logic 1}} {
    lassign $::spare_tie kind base
    set tie [create_spare ${prefix}_$kind $base $x $y]
    set tie_net [odb::dbNet_create [block] ${prefix}_tie0]
    [$tie findITerm L] connect $tie_net
    lappend ::tie_nets $tie_net

    set cells {}
    if {$with_logic} {
        set cells $::spare_logic
    }
    lappend cells {*}$::spare_flop
    set row_height [microns [[[lindex [[block] getRows] 0] getSite] getHeight]]
    set lanes {}
    foreach {kind base} $cells {
        lappend lanes [list $kind $base]
    }
    set index 0
    set placed {}
    foreach lane {0 1 -1} {
        set members {}
        set width 0.0
        for {set k $index} {$k < [llength $lanes]} {incr k 3} {
            lappend members [lindex $lanes $k]
            set master [spare_master [lindex $lanes $k 1]]
            set width [expr {$width + [microns [$master getWidth]] + 0.108}]
        }
        incr index
        set offset [expr {-$width / 2}]
        foreach member $members {
            lassign $member kind base
            set inst [create_spare ${prefix}_$kind $base [expr {$x + $offset}] [expr {$y + $lane * $row_height}]]
            set offset [expr {$offset + [microns [[$inst getMaster] getWidth]] + 0.108}]
            lappend placed $inst
        }
    }
    foreach inst $placed {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$mterm getIoType] ne "INPUT"} {
                continue
            }
            switch -- [$mterm getName] {
                CLK     { $iterm connect $clock_net }
                SE      { $iterm connect $::scan_en_net }
                SI      { }
                default { $iterm connect $tie_net }
            }
        }
    }
}

# Row points of a tile every 2 um, at the rows' middles.
proc tile_points {tx0 ty0 tx1 ty1} {
    set points {}
    foreach row $::rows {
        lassign $row x0 x1 y0 y1
        set ax0 [expr {max($x0, $tx0)}]
        set ax1 [expr {min($x1, $tx1)}]
        set y [expr {($y0 + $y1) / 2}]
        if {$ax1 <= $ax0 || $y < $ty0 || $y >= $ty1} {
            continue
        }
        for {set x $ax0} {$x <= $ax1} {set x [expr {$x + 2.0}]} {
            lappend points [list $x $y]
        }
        lappend points [list $ax1 $y]
    }
    return $points
}

proc farthest_from {points anchors} {
    set worst 0.0
    foreach point $points {
        lassign $point x y
        set nearest 1e30
        foreach anchor $anchors {
            lassign $anchor ax ay
            set nearest [expr {min($nearest, hypot($x - $ax, $y - $ay))}]
        }
        set worst [expr {max($worst, $nearest)}]
    }
    return $worst
}

set anchors {}
set pending {}
set empty 0
for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set tx0 [expr {$core_x0 + $i * $tile_w}]
        set ty0 [expr {$core_y0 + $j * $tile_h}]
        set tile [list $tx0 $ty0 [expr {$tx0 + $tile_w}] [expr {$ty0 + $tile_h}]]
        lassign [tile_anchor {*}$tile] anchor area
        if {$anchor eq ""} {
            incr empty
        } elseif {$area >= $spare_share * $tile_w * $tile_h} {
            lappend anchors [concat $anchor [list $i $j]]
        } else {
            lappend pending [list $i $j $tile $anchor]
        }
    }
}
set full [llength $anchors]
set added 0
foreach entry $pending {
    lassign $entry i j tile anchor
    if {[farthest_from [tile_points {*}$tile] $anchors] > $spare_reach} {
        lappend anchors [concat $anchor [list $i $j]]
        incr added
    }
}
foreach anchor $anchors {
    lassign $anchor x y i j
    create_cluster [format "spare_%02d_%02d" $i $j] $x $y $clk_net
}
puts "spare clusters: [llength $anchors] ($full tiles mostly rows, $added further for reach),\
[expr {[llength $pending] - $added}] tiles mostly macro left to their neighbours, $empty without rows"

# The clk_reg spare flop stands at the middle of the register block's cells,
# with a tie cell of its own.
set xs {}
set ys {}
foreach inst [[block] getInsts] {
    if {[string match u_regs.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
if {[llength $xs] == 0} {
    error "no cell of the register block u_regs found"
}
set reg_x [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]]
set reg_y [lindex [lsort -real $ys] [expr {[llength $ys] / 2}]]
create_cluster spare_reg $reg_x $reg_y $clk_reg_net 0
puts [format "clk_reg spare flop at the register block's median (%.1f, %.1f)" $reg_x $reg_y]

# ============================================================================
# Legalize and fix
# ============================================================================

connect_supplies
apply_dfm_rules
detailed_placement
check_placement

# Fixed in place, and kept from every repair, resize and buffer removal;
# their tie nets likewise. The flops are not marked: the stitch, the clock
# tree and hold repair still connect their scan and clock pins, which a
# marked instance refuses. The spare report checks that they keep their
# master, place and tied data input.
foreach inst $spare_insts {
    $inst setPlacementStatus FIRM
    if {![string match SDF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

set counts [dict create]
set area 0.0
foreach inst $spare_insts {
    set master [$inst getMaster]
    dict incr counts [$master getName]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set cells 0
set cell_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "spare cells: %d of %d cells (%.2f%%), %.1f um2 of %.1f um2 of cell area (%.2f%%)" \
    [llength $spare_insts] $cells [expr {100.0 * [llength $spare_insts] / $cells}] \
    $area $cell_area [expr {100.0 * $area / $cell_area}]]
dict for {name count} $counts {
    puts [format "  %-22s %4d" $name $count]
}

estimate_parasitics -placement
report_worst_slack -max

save_stage spares
