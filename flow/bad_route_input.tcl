# ----------------------------------------------------------------------------
# bad_route_input.tcl    Routed database with one trunk off M5 and M6
# ----------------------------------------------------------------------------
# BAD_TRUNK selects the fault:
#   plain  the first routed trunk that a cell drives (trunk_fault.odb);
#   mixed  the trunk that feeds the first SRAM clock gate, after the SRAM's
#          clock pin is moved onto it from its own pin buffer, so that the
#          trunk drives a clock gate and a macro clock pin at once
#          (mixed_trunk_fault.odb).
# In both, the trunk's wire is replaced by a 5 um run on M3 from its driver,
# so that the DFM count must find trunk wire off the rule.

source [file join [file dirname [info script]] common.tcl]

set fault [env_or BAD_TRUNK plain]
if {$fault ni {plain mixed}} {
    error "BAD_TRUNK is '$fault', not plain or mixed"
}

open_database [stage_file final odb]

proc cell_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

set trunk  ""
set driver ""
if {$fault eq "plain"} {
    foreach net [trunk_nets] {
        if {[$net getWire] eq "NULL" || [$net getWire] eq ""} {
            continue
        }
        set driver [cell_driver $net]
        if {$driver ne ""} {
            set trunk $net
            break
        }
    }
    if {$trunk eq ""} {
        error "no routed trunk with a cell driver in the final database"
    }
    set output trunk_fault.odb
} else {
    set buffer [[block] findInst sram_clock_buffer_0]
    if {$buffer eq "NULL"} {
        error "no SRAM clock buffer in the final database"
    }
    set gate [cell_driver [[$buffer findITerm A] getNet]]
    if {$gate eq "" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
        error "the first SRAM clock buffer is not driven by a clock gate"
    }
    set trunk    [[[$gate getInst] findITerm CLK] getNet]
    set pin_net  [[$buffer findITerm Y] getNet]
    set macro_pin ""
    foreach iterm [$pin_net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] isBlock]} {
            set macro_pin $iterm
            break
        }
    }
    if {$trunk eq "NULL" || $macro_pin eq ""} {
        error "the first SRAM clock gate has no trunk, or its buffer no macro clock pin"
    }
    $macro_pin disconnect
    $macro_pin connect $trunk
    if {[$pin_net getWire] ne "NULL" && [$pin_net getWire] ne ""} {
        odb::dbWire_destroy [$pin_net getWire]
    }
    puts "[[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName] moved onto trunk [$trunk getName]"
    set driver [cell_driver $trunk]
    if {$driver eq "" || [lsearch -exact [lmap net [trunk_nets] {$net getName}] [$trunk getName]] < 0} {
        error "[$trunk getName] has no cell driver or is not a trunk"
    }
    set output mixed_trunk_fault.odb
}

lassign [$driver getAvgXY] found x y
if {[$trunk getWire] ne "NULL" && [$trunk getWire] ne ""} {
    odb::dbWire_destroy [$trunk getWire]
}
set wire    [odb::dbWire_create $trunk]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[[ord::get_db] getTech] findLayer M3] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + [dbu 5.0]}]
$encoder end
puts "trunk [$trunk getName] rewired on M3 from [microns $x] [microns $y]"

file mkdir [file join $pnr_dir bad]
write_db [file join $pnr_dir bad $output]
