# ----------------------------------------------------------------------------
# pins.tcl    Pins on the south and north edges from bta.pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_stage macros

# ============================================================================
# Pin order
# ============================================================================

set order [dict create south {} north {}]
set handle [open $pin_file r]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {![regexp {^(south|north)\s+([0-9]+)\s+(\S+)$} $line -> edge index pin]} {
        error "unreadable line in $pin_file: $line"
    }
    if {$index != [llength [dict get $order $edge]]} {
        error "$pin_file: $edge order $index out of sequence at $pin"
    }
    dict lappend order $edge $pin
}
close $handle

set listed [concat [dict get $order south] [dict get $order north]]
set ports {}
foreach bterm [[block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    lappend ports [$bterm getName]
}
if {[lsort $listed] ne [lsort $ports]} {
    error "$pin_file does not list exactly the block's ports"
}

# ============================================================================
# Placement on the edges
# ============================================================================

# Pins are centred on their edge. South pins are 0.24 um apart on M5; if the
# edge is too short, every other pin goes to M3 at half that spacing.
set die        [[block] getDieArea]
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
set corner     1.0
set edge_pitch {south 0.24 north 0.48}

proc track_x {layer_name x} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid  [[block] findTrackGrid $layer]
    set xs    [$grid getGridX]
    set first [lindex $xs 0]
    set step  [expr {[lindex $xs 1] - $first}]
    set index [expr {round(([dbu $x] - $first) / double($step))}]
    return [microns [expr {$first + $index * $step}]]
}

foreach edge {south north} {
    set pins   [dict get $order $edge]
    set pitch  [dict get $edge_pitch $edge]
    set layers {M5}
    if {[llength $pins] * $pitch > $die_width - 2 * $corner} {
        set pitch  [expr {$pitch / 2}]
        set layers {M5 M3}
    }
    set span  [expr {([llength $pins] - 1) * $pitch}]
    if {$span > $die_width - 2 * $corner} {
        error [format "%d %s pins need %.1f um, the edge has %.1f" [llength $pins] $edge $span $die_width]
    }
    set start [expr {($die_width - $span) / 2}]
    set y     [expr {$edge eq "south" ? 0.0 : $die_height}]
    set index 0
    foreach pin $pins {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set x [track_x $layer [expr {$start + $index * $pitch}]]
        place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
    puts [format "%s: %d pins on %s, %.3f um apart, x %.2f to %.2f" \
        $edge [llength $pins] [join $layers /] $pitch $start [expr {$start + $span}]]
}

save_stage pins
