# ----------------------------------------------------------------------------
# bad_inputs.tcl    Faulty copies of the placed layout for the checks
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set bad_dir [file join $pnr_dir bad]
file mkdir $bad_dir

# ============================================================================
# A DEF with one south pin out of order
# ============================================================================

# node_data[0] is moved 2 um east, past its neighbours in the pin order.
set handle [open [stage_file place def] r]
set text [read $handle]
close $handle
set pattern {(- node_data\[0\] \+ NET[^;]*?\+ (?:FIXED|PLACED) \( )(-?[0-9]+)( -?[0-9]+ \))}
if {![regexp $pattern $text -> head x tail]} {
    error "node_data\[0\] has no placed pin in the DEF"
}
if {![regexp {UNITS DISTANCE MICRONS ([0-9]+)} $text -> units]} {
    error "no units in the DEF"
}
regsub $pattern $text "\\1[expr {$x + 2 * $units}]\\3" text
set handle [open [file join $bad_dir pin_moved.def] w]
puts -nonewline $handle $text
close $handle
puts "wrote [file join $bad_dir pin_moved.def]: node_data\[0\] moved from x $x"

# ============================================================================
# A database with a shape on a reserved track and a padding fault
# ============================================================================

read_db [stage_file place odb]

# One M6 strap segment of VDD on the first reserved M6 track.
set layer [[[ord::get_db] getTech] findLayer M6]
set track [lindex [[[block] findTrackGrid $layer] getGridY] 0]
set half  [expr {[$layer getWidth] / 2}]
set core  [[block] getCoreArea]
set swire [lindex [[[block] findNet VDD] getSWires] 0]
odb::dbSBox_create $swire $layer [$core xMin] [expr {$track - $half}] \
    [expr {[$core xMin] + [dbu 2.0]}] [expr {$track + $half}] STRIPE

# The first scan flop is pushed against the cell on its right.
set flop ""
foreach inst [[block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set flop $inst
        break
    }
}
set flop_box [$flop getBBox]
set next_x ""
foreach inst [[block] getInsts] {
    set box [$inst getBBox]
    if {$inst ne $flop && [$box yMin] == [$flop_box yMin] && [$box xMin] >= [$flop_box xMax] &&
        ($next_x eq "" || [$box xMin] < $next_x)} {
        set next_x [$box xMin]
    }
}
if {$next_x eq ""} {
    error "scan flop [$flop getName] has no cell on its right"
}
$flop setLocation [expr {$next_x - [[$flop getMaster] getWidth]}] [$flop_box yMin]
set moved [$flop getName]
write_db [file join $bad_dir dfm_faults.odb]
puts "wrote [file join $bad_dir dfm_faults.odb]: M6 strap on a reserved track, $moved against its neighbour"

# ============================================================================
# A database with one supply pin off its net
# ============================================================================

# Made from the faulty database above; its check looks for the supply miss.
set loose_pin ""
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "POWER"} {
            set loose_pin $iterm
            break
        }
    }
    if {$loose_pin ne ""} {
        break
    }
}
$loose_pin disconnect
write_db [file join $bad_dir supply_loose.odb]
puts "wrote [file join $bad_dir supply_loose.odb]: [[$loose_pin getInst] getName] power pin off its net"
