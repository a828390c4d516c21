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

# Fields are stacked from the north core edge down, field 3 lowest. The
# lowest read-data pin lies 0.048 um above the macro edge, beside the
# supply pin, and the router cannot reach it against an abutting macro.
# Stacked fields therefore stand a row apart, rounded up to whole M4
# tracks so that the pins stay on them.
set m4_tracks   [[[block] findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY]
set m4_first    [microns [lindex $m4_tracks 0]]
set m4_pitch    [microns [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]]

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

set stack_top   [expr {[snap_to_tracks [expr {$core_uy - $ray_height}] $ray_master] + $ray_height}]
set stack_gap   [expr {$m4_pitch * ceil($row_height / $m4_pitch - 1e-9)}]
set stack_low   [expr {$stack_top - 4 * $ray_height - 3 * $stack_gap}]
set band        [expr {$stack_low - $core_ly}]
puts [format "column %.2f um tall, pin band below it %.2f um" [expr {$stack_top - $stack_low}] $band]
if {$band < $band_min} {
    error [format "pin band %.2f um is under %.2f um: four stacked macros do not fit" $band $band_min]
}

proc snap {value step origin} {
    return [expr {$origin + $step * round(($value - $origin) / $step)}]
}

# East columns round down, so that they stay inside the core.
proc snap_down {value step origin} {
    return [expr {$origin + $step * floor(($value - $origin) / $step + 1e-9)}]
}

# Columns, west to east: bank 0 and 2 at the west edge, 3 and 1 at the
# east. Pins are on the macro's west edge in R0, so the outer column of
# each pair is mirrored (MY) to face the channel.
set column_x [dict create]
dict set column_x 0 $core_lx
dict set column_x 2 [snap [expr {$core_lx + $ray_width + $channel}] $site_width $core_lx]
dict set column_x 1 [snap_down [expr {$core_ux - $ray_width}] $site_width $core_lx]
dict set column_x 3 [snap_down [expr {$core_ux - 2 * $ray_width - $channel}] $site_width $core_lx]
set column_orient {0 MY 2 R0 3 MY 1 R0}

# ============================================================================
# Place
# ============================================================================

proc place_fixed {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    puts [format "  %-6s %9.3f %9.3f  %-3s  %s" [[$inst getMaster] getName] \
        [microns [$box xMin]] [microns [$box yMin]] $orient [$inst getName]]
}

foreach key [lsort [dict keys $ray_macros]] {
    lassign $key bank field
    set inst [dict get $ray_macros $key]
    set y [expr {$stack_top - ($field + 1) * $ray_height - $field * $stack_gap}]
    place_fixed $inst [dict get $column_x $bank] $y [dict get $column_orient $bank]
}

# The queue macros stand back to back at the centre, on the band, with
# their pins facing the two rows.
set centre [snap [expr {($core_lx + $core_ux) / 2}] $site_width $core_lx]
set node_y [snap_to_tracks $stack_low $node_master]
place_fixed [lindex $node_macros 0] [expr {$centre - $node_width}] $node_y R0
place_fixed [lindex $node_macros 1] $centre $node_y MY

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
