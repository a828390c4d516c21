# ----------------------------------------------------------------------------
# setup.tcl    Kit, netlist, constraints and manufacturability rules
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# ============================================================================
# Kit and netlist
# ============================================================================

# The flavours and macros are taken from the netlist, so the libraries match
# whatever mix synthesis chose.
set handle [open $netlist_file r]
set text [read $handle]
close $handle
set flavours {}
foreach {match flavour} [regexp -all -inline {_ASAP7_75t_(SL|L|R)\M} $text] {
    if {$flavour ni $flavours} {
        lappend flavours $flavour
    }
}
set macros [lsort -unique [regexp -all -inline {\mfakeram[0-9a-z_]+\M} $text]]
unset text
puts "netlist $netlist_file: flavours $flavours, macros $macros"
if {$flavours eq ""} {
    error "no ASAP7 cells in $netlist_file"
}

read_lef $tech_lef
foreach flavour $flavours {
    read_lef [cell_lef $flavour]
}
foreach master $macros {
    read_lef [macro_lef $master]
}
read_libraries $flavours $macros

read_verilog $netlist_file
link_design $design
read_sdc $sdc_file
source [file join $platform_dir setRC.tcl]

# ============================================================================
# Rule 1: clock trunks on M5-M6
# ============================================================================

set tech [[ord::get_db] getTech]
set trunk_layers {M5 M6}
foreach name $trunk_layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        error "trunk layer $name is not a routing layer of the kit"
    }
}
set_block_property dfm_trunk_layers $trunk_layers

# ============================================================================
# Rule 2: padding of scan flops and wide cells
# ============================================================================

# Every master of the loaded libraries is judged, so that cells added later
# by repair inherit the rule.
set padded {}
foreach cell [get_lib_cells */*] {
    set name [get_name $cell]
    set signal_pins 0
    foreach pin [get_lib_pins -of_objects $cell] {
        if {[get_property $pin direction] in {input output bidirect}} {
            incr signal_pins
        }
    }
    if {[string match SDFH* $name] || $signal_pins >= 5} {
        if {[[ord::get_db] findMaster $name] ne "NULL" && $name ni $padded} {
            lappend padded $name
        }
    }
}
set padded [lsort $padded]
puts "padding one site left and right: [llength $padded] masters"
if {[llength $padded] == 0} {
    error "no padded masters found in the libraries"
}
set_block_property dfm_padded_masters $padded

# ============================================================================
# Rule 3: reserved M6 and M7 tracks
# ============================================================================

# Every fourth M6 track and every third M7 track of the kit's grid; the
# obstructions are drawn by the floorplan once the tracks exist.
set reserved {M6 4 M7 3}
foreach {name step} $reserved {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        error "reserved layer $name is not a routing layer of the kit"
    }
}
set_block_property dfm_reserved_tracks $reserved

# ============================================================================
# Save
# ============================================================================

report_design_area
apply_dfm_rules
save_stage setup
