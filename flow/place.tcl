# ----------------------------------------------------------------------------
# place.tcl    Timing-driven global and detailed placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_stage scan_swap

# ============================================================================
# Density
# ============================================================================

# The target is the cells' share of the free rows, padding included, plus
# room for the buffers and resizing still to come.
set padded [dict create]
foreach master [block_property dfm_padded_masters] {
    dict set padded $master 1
}
set site_width [microns [[[lindex [[block] getRows] 0] getSite] getWidth]]
set cell_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set width [microns [$master getWidth]]
    if {[dict exists $padded [$master getName]]} {
        set width [expr {$width + 2 * $site_width}]
    }
    set cell_area [expr {$cell_area + $width * [microns [$master getHeight]]}]
}
set row_area 0.0
foreach row [[block] getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set density [expr {min(0.85, $cell_area / $row_area + 0.15)}]
puts [format "cells with padding %.1f um2 in %.1f um2 of rows (%.1f%%), target density %.2f" \
    $cell_area $row_area [expr {100 * $cell_area / $row_area}] $density]

# ============================================================================
# Placement
# ============================================================================

# scan_en is held back from the placer's buffering, so that the stitch stage
# builds its tree by location from the scan flops themselves.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density $density
unset_dont_touch [get_nets scan_en]
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global_place
