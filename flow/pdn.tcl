# ----------------------------------------------------------------------------
# pdn.tcl    Power grid clear of the reserved tracks
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_stage pins

# ============================================================================
# Supply nets
# ============================================================================

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Reserved track grid
# ============================================================================

proc reserved_grid {name} {
    set layer [[[ord::get_db] getTech] findLayer $name]
    set grid  [[block] findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    set step  [dict get [block_property dfm_reserved_tracks] $name]
    set first [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $first}]
    return [list $first $pitch [expr {$pitch * $step}]]
}
lassign [reserved_grid M6] m6_first m6_pitch m6_period
lassign [reserved_grid M7] m7_first m7_pitch m7_period

set core_lx [microns [[[block] getCoreArea] xMin]]

# ============================================================================
# Strap plan
# ============================================================================

# A stack from M5 to M8 lands on M6 and M7, where pdngen would fill the
# whole strap crossing with metal. The rails therefore reach the mesh through
# narrow M5 stubs, each centred on the first free M7 track after a reserved
# one, and the stacks are built below from single-cut vias on free tracks.
set stub_width  0.024
set stub_pitch  [microns [expr {28 * $m7_period}]]
set stub_first  [microns [expr {$m7_first + $m7_pitch}]]
set stub_centre [expr {$stub_first + [microns $m7_period] * ceil(($core_lx + 0.3 - $stub_first) / [microns $m7_period])}]
set stub_offset [expr {$stub_centre - $stub_width / 2 - $core_lx}]
set stub_space  [expr {$stub_pitch / 2 - $stub_width}]

set m8_width    1.600
set m8_pitch    [microns [expr {21 * $m6_period}]]
set m8_offset   1.000
set m8_space    [expr {$m8_pitch / 2 - $m8_width}]

set m9_width    1.600
set m9_pitch    21.600
set m9_offset   5.000
set m9_space    [expr {$m9_pitch / 2 - $m9_width}]

puts [format "M5 stubs %.3f wide every %.3f um, first centre %.3f" $stub_width $stub_pitch $stub_centre]
puts [format "M8 straps %.3f wide every %.3f um, M9 straps %.3f wide every %.3f um" \
    $m8_width $m8_pitch $m9_width $m9_pitch]

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $stub_width -spacing $stub_space -pitch $stub_pitch -offset $stub_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_space -pitch $m8_pitch -offset $m8_offset \
    -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_space -pitch $m9_pitch -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Macro grid
# ============================================================================

# The stubs cross the macros and pick up their M4 supply pins.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}

# pdngen warns that the grid is cut off until the stacks below are built.
pdngen -failed_via_report [file join $pnr_dir $design.pdn_failed_vias.rpt]

# The M8 straps reach the die edge, and pdngen makes pins of their ends too.
# The block's supply pins are the M9 straps alone.
foreach net_name {VDD VSS} {
    foreach bterm [[[block] findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            set kept {}
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "M9"} {
                    lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            set status [$bpin getPlacementStatus]
            odb::dbBPin_destroy $bpin
            set bpin [odb::dbBPin_create $bterm]
            foreach box $kept {
                odb::dbBox_create $bpin {*}$box
            }
            $bpin setPlacementStatus $status
        }
    }
}

# ============================================================================
# Stacks from the M5 stubs to M8
# ============================================================================

# Two stacks per crossing, on the first and third free M6 tracks after the
# reserved track nearest the strap centre, so that no pad touches a
# reserved track and the V7 cuts stay 0.128 um apart.
set tech  [[ord::get_db] getTech]
set stack {}
foreach name {VIA56 VIA67 VIA78} {
    set via [$tech findVia $name]
    if {$via eq "NULL"} {
        error "no single-cut via $name in the technology"
    }
    lappend stack $via
}

# The via pads alone fall short of the M6 and M7 minimum area. Each M6
# pad is drawn longer along its own track, and the M7 pads of a crossing
# are joined along their M7 track, so that no reserved track is met.
# The grid puts the stubs on the M5 tracks, up to 0.012 um off the M7
# track that they were centred on, so V6 and V7 stand on the M7 track
# itself and the M6 pad reaches across. An M7 pad off its track comes
# within 0.020 um of the reserved track beside it.
lassign $stack via56 via67 via78
proc free_m7_track {x} {
    global m7_first m7_pitch m7_period
    set track [expr {$m7_first + round(double($x - $m7_first) / $m7_pitch) * $m7_pitch}]
    if {($track - $m7_first) % $m7_period == 0} {
        incr track $m7_pitch
    }
    return $track
}
set m6       [$tech findLayer M6]
set m7       [$tech findLayer M7]
set m6_half  [expr {[$m6 getWidth] / 2}]
set m7_half  [expr {[$m7 getWidth] / 2}]
set pad_half [dbu 0.040]

set stacks 0
foreach net_name {VDD VSS} {
    set net    [[block] findNet $net_name]
    set stubs  {}
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer eq "M5" && [$box getDX] == [dbu $stub_width]} {
                lappend stubs [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
            } elseif {$layer eq "M8"} {
                lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
    }
    set swire [lindex [$net getSWires] 0]
    foreach strap $straps {
        lassign $strap x_low x_high y_low y_high
        set centre [expr {($y_low + $y_high) / 2}]
        set period [expr {round(double($centre - $m6_first) / $m6_period)}]
        set reserved [expr {$m6_first + $period * $m6_period}]
        set rows [list [expr {$reserved + $m6_pitch}] [expr {$reserved + 3 * $m6_pitch}]]
        foreach stub $stubs {
            lassign $stub x stub_low stub_high
            if {$x < $x_low || $x > $x_high} {
                continue
            }
            set upper_x [free_m7_track $x]
            set built {}
            foreach y $rows {
                if {$y < $stub_low || $y > $stub_high} {
                    continue
                }
                odb::dbSBox_create $swire $via56 $x $y STRIPE
                odb::dbSBox_create $swire $via67 $upper_x $y STRIPE
                odb::dbSBox_create $swire $via78 $upper_x $y STRIPE
                odb::dbSBox_create $swire $m6 [expr {min($x, $upper_x) - $pad_half}] [expr {$y - $m6_half}] \
                    [expr {max($x, $upper_x) + $pad_half}] [expr {$y + $m6_half}] STRIPE
                lappend built $y
                incr stacks
            }
            if {[llength $built] > 0} {
                odb::dbSBox_create $swire $m7 [expr {$upper_x - $m7_half}] [expr {[lindex $built 0] - $pad_half}] \
                    [expr {$upper_x + $m7_half}] [expr {[lindex $built end] + $pad_half}] STRIPE
            }
        }
    }
    puts "$net_name: [llength $stubs] stubs, [llength $straps] M8 straps"
}
puts "built $stacks stacks from M5 to M8"

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
