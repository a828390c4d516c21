# ----------------------------------------------------------------------------
# macros.tcl    Ray-state banks, node queue, row cuts and taps
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_stage floorplan

# ============================================================================
# Find the macros
# ============================================================================

set ray_macros  [dict create]
set node_macros {}
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x64"} {
        lassign [bank_and_field [$inst getName]] bank field
        set key "$bank $field"
        if {[dict exists $ray_macros $key] || $bank > 3 || $field > 3} {
            error "ray-state macro [$inst getName] gives bank $bank field $field twice or out of range"
        }
        dict set ray_macros $key $inst
        puts [format "ray state  bank %d field %d  %s" $bank $field [$inst getName]]
    } elseif {$master eq "fakeram7_64x256"} {
        lappend node_macros $inst
    }
}
if {[dict size $ray_macros] != 16 || [llength $node_macros] != 2} {
    error "expected 16 ray-state and 2 node-queue macros, found [dict size $ray_macros] and [llength $node_macros]"
}

# The queue macro that holds node bits [255:0] goes west.
set node_macros [lsort -command {apply {{a b} {
    set low {(^|[._])(lo|low)([._]|$)|\[0\]|_0([._]|$)}
    set rank_a [regexp -nocase $low [$a getName]]
    set rank_b [regexp -nocase $low [$b getName]]
    expr {$rank_b - $rank_a}
}}} $node_macros]
foreach inst $node_macros side {west east} {
    puts [format "node queue %s  %s" $side [$inst getName]]
}

# ============================================================================
# Geometry
# ============================================================================

set core        [[block] getCoreArea]
set core_lx     [microns [$core xMin]]
set core_ly     [microns [$core yMin]]
set core_ux     [microns [$core xMax]]
set core_uy     [microns [$core yMax]]
set site        [[lindex [[block] getRows] 0] getSite]
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]

set ray_master  [[ord::get_db] findMaster fakeram_256x64]
set ray_width   [microns [$ray_master getWidth]]
set ray_height  [microns [$ray_master getHeight]]
set node_master [[ord::get_db] findMaster fakeram7_64x256]
set node_width  [microns [$node_master getWidth]]
set node_height [microns [$node_master getHeight]]

# Rows in a channel must stay 14 um or wider to get taps, so the channel is
# 15.12 um of rows plus a 1.08 um halo on each side.
set halo        1.08
set channel     [expr {14 * $halo + 2 * $halo}]
set band_min    [expr {40 * $row_height}]

# Stacked macros stand a row apart, rounded up to whole M4 tracks. The
# lowest read-data pin lies 0.048 um above the macro edge, beside the
# supply pin, and the router cannot reach it against an abutting macro.
set m4_tracks   [[[block] findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY]
set m4_first    [microns [lindex $m4_tracks 0]]
set m4_pitch    [microns [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]]
set stack_gap   [expr {$m4_pitch * ceil($row_height / $m4_pitch - 1e-9)}]

# The router reaches a macro pin only on a track, so each macro's lower
# edge is put where its M4 pins fall on the M4 tracks.
proc pin_residue {master} {
    global m4_first m4_pitch
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "M4"} {
                    set centre [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
                    return [expr {$m4_first - $centre}]
                }
            }
        }
    }
    error "macro [$master getName] has no signal pin on M4"
}

proc snap_to_tracks {y master} {
    global m4_pitch
    set origin [pin_residue $master]
    return [expr {$origin + $m4_pitch * floor(($y - $origin) / $m4_pitch + 1e-9)}]
}

proc snap_up_to_tracks {y master} {
    global m4_pitch
    set origin [pin_residue $master]
    return [expr {$origin + $m4_pitch * ceil(($y - $origin) / $m4_pitch - 1e-9)}]
}

proc snap {value step origin} {
    return [expr {$origin + $step * round(($value - $origin) / $step)}]
}

# East columns round down, so that they stay inside the core.
proc snap_down {value step origin} {
    return [expr {$origin + $step * floor(($value - $origin) / $step + 1e-9)}]
}

proc place_fixed {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    puts [format "  %-15s %9.3f %9.3f  %-3s  %s" [[$inst getMaster] getName] \
        [microns [$box xMin]] [microns [$box yMin]] $orient [$inst getName]]
}

# Macros pins are on the west edge in R0, so a column mirrored (MY) has its
# pins on the east edge. Every pin edge faces a channel of rows.
set top_edge    [expr {[snap_to_tracks [expr {$core_uy - $ray_height}] $ray_master] + $ray_height}]
set pair_width  [expr {2 * $ray_width + $channel}]
set band_top    [expr {$core_ly + $band_min}]

# ============================================================================
# Arrangement
# ============================================================================

# edge:  fields 0 to 2 of banks 0 and 2 in two columns at the west edge and
#        of banks 3 and 1 at the east edge, the four tmin/tmax macros as a
#        2 x 2 block at the south centre and the node queue in a column
#        beside it. Every field's read wire into the row then stays within
#        about half the core width.
# north: each bank as a pair of two-high columns across the north half,
#        the node queue at the south centre.
set arrangement [env_or MACRO_ARRANGEMENT edge]
puts "macro arrangement: $arrangement"

switch $arrangement {
    edge {
        set column_height [expr {3 * $ray_height + 2 * $stack_gap}]
        if {$top_edge - $column_height - $core_ly < $band_min} {
            error "three stacked fields leave no pin band at the edges"
        }

        # Edge columns, west to east: banks 0 and 2, then 3 and 1. The outer
        # column of each pair is mirrored to face the channel.
        set column_x [dict create]
        dict set column_x 0 $core_lx
        dict set column_x 2 [snap [expr {$core_lx + $ray_width + $channel}] $site_width $core_lx]
        dict set column_x 1 [snap_down [expr {$core_ux - $ray_width}] $site_width $core_lx]
        dict set column_x 3 [snap_down [expr {$core_ux - $pair_width}] $site_width $core_lx]
        set column_orient {0 MY 2 R0 3 MY 1 R0}
        foreach bank {0 2 3 1} {
            for {set field 0} {$field < 3} {incr field} {
                set y [expr {$top_edge - ($field + 1) * $ray_height - $field * $stack_gap}]
                place_fixed [dict get $ray_macros "$bank $field"] [dict get $column_x $bank] $y \
                    [dict get $column_orient $bank]
            }
        }

        # Centre, west to east: the node queue column with its pins east, a
        # channel, the tmin/tmax block and a row band to the east edge
        # columns. The node queue stands against the pinless side of the
        # west columns. The west column of the block holds the west banks.
        set centre_lx   [expr {[dict get $column_x 2] + $ray_width}]
        set centre_ux   [dict get $column_x 3]
        set node_x      [snap [expr {$centre_lx + 2 * $halo}] $site_width $core_lx]
        set block_x     [snap [expr {$node_x + $node_width + $channel}] $site_width $core_lx]
        set east_x      [snap [expr {$block_x + $ray_width + $channel}] $site_width $core_lx]
        set band        [expr {$centre_ux - $east_x - $ray_width}]
        if {$band < $channel} {
            error [format "centre leaves a row band of %.2f um east of the tmin/tmax block" $band]
        }
        puts [format "centre %.2f to %.2f um, row band east of the tmin/tmax block %.2f um" \
            $centre_lx $centre_ux $band]
        set low_y   [snap_up_to_tracks $band_top $ray_master]
        place_fixed [dict get $ray_macros "2 3"] $block_x $low_y MY
        place_fixed [dict get $ray_macros "0 3"] $block_x [expr {$low_y + $ray_height + $stack_gap}] MY
        place_fixed [dict get $ray_macros "1 3"] $east_x $low_y R0
        place_fixed [dict get $ray_macros "3 3"] $east_x [expr {$low_y + $ray_height + $stack_gap}] R0

        set node_y [snap_up_to_tracks $band_top $node_master]
        place_fixed [lindex $node_macros 0] $node_x $node_y MY
        place_fixed [lindex $node_macros 1] $node_x \
            [snap_up_to_tracks [expr {$node_y + $node_height + $stack_gap}] $node_master] MY
    }
    north {
        # Bank blocks, west to east 0, 2, 3, 1: two pairs at the core edges
        # with a channel between the pairs. In each block the west column
        # (mirrored) holds fields 0 and 1 and the east column 2 and 3.
        set inner_gap    [expr {2 * $halo}]
        set block_x [dict create]
        dict set block_x 0 $core_lx
        dict set block_x 2 [snap [expr {$core_lx + $pair_width + $inner_gap}] $site_width $core_lx]
        dict set block_x 1 [snap_down [expr {$core_ux - $pair_width}] $site_width $core_lx]
        dict set block_x 3 [snap_down [expr {$core_ux - 2 * $pair_width - $inner_gap}] $site_width $core_lx]
        set middle [expr {[dict get $block_x 3] - [dict get $block_x 2] - $pair_width}]
        if {$middle < $channel} {
            error [format "four bank blocks leave a middle channel of %.2f um" $middle]
        }
        foreach bank {0 2 3 1} {
            set west_x [dict get $block_x $bank]
            set east_x [snap [expr {$west_x + $ray_width + $channel}] $site_width $core_lx]
            foreach {field x orient level} [list 0 $west_x MY 0 1 $west_x MY 1 2 $east_x R0 0 3 $east_x R0 1] {
                set y [expr {$top_edge - ($level + 1) * $ray_height - $level * $stack_gap}]
                place_fixed [dict get $ray_macros "$bank $field"] $x $y $orient
            }
        }

        # The queue macros stand back to back at the south centre, on the
        # pin band, with their pins facing west and east.
        set centre [snap [expr {($core_lx + $core_ux) / 2}] $site_width $core_lx]
        set node_y [snap_up_to_tracks $band_top $node_master]
        place_fixed [lindex $node_macros 0] [expr {$centre - $node_width}] $node_y R0
        place_fixed [lindex $node_macros 1] $centre $node_y MY
    }
    default {
        error "unknown macro arrangement $arrangement (edge or north)"
    }
}

# ============================================================================
# Row cuts and taps
# ============================================================================

# The kit's tap distance is read from its own tap script.
set handle [open [file join $platform_dir openRoad tapcell.tcl] r]
set tap_script [read $handle]
close $handle
if {![regexp {\-distance\s+([0-9.]+)} $tap_script -> tap_distance]} {
    error "no tap distance in the kit's tap script"
}
lassign [used_libraries] flavours macros
set tap_flavour [expr {"L" in $flavours ? "L" : [lindex $flavours 0]}]
set tap_master  TAPCELL_ASAP7_75t_$tap_flavour

tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $halo \
    -halo_width_y   $halo

save_stage macros
