# ----------------------------------------------------------------------------
# bad_route_input.tcl    Routed database with one trunk off M5 and M6
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_database [stage_file final odb]

# The wire of the first routed trunk that a cell drives is replaced by a 5 um run on M3 from
# its driver, so that the DFM count must find trunk wire off the rule.
set trunk  ""
set driver ""
foreach net [trunk_nets] {
    if {[$net getWire] eq "NULL" || [$net getWire] eq ""} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set trunk  $net
            set driver $iterm
        }
    }
    if {$trunk ne ""} {
        break
    }
}
if {$trunk eq ""} {
    error "no routed trunk with a cell driver in the final database"
}
lassign [$driver getAvgXY] found x y
odb::dbWire_destroy [$trunk getWire]
set wire    [odb::dbWire_create $trunk]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[[ord::get_db] getTech] findLayer M3] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + [dbu 5.0]}]
$encoder end
puts "trunk [$trunk getName] rewired on M3 from [microns $x] [microns $y]"

file mkdir [file join $pnr_dir bad]
write_db [file join $pnr_dir bad trunk_fault.odb]
