# ----------------------------------------------------------------------------
# draw.tcl    Picture of the placed layout, drawn by OpenROAD
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
foreach flavour {R L SL} {
    read_lef [cell_lef $flavour]
}
foreach master {fakeram7_64x256 fakeram_256x64} {
    read_lef [macro_lef $master]
}
set stage [env_or DRAW_STAGE place]
read_def [stage_file $stage def]

# Cells and macros over exactly the die, without the supply mesh that would
# hide them.
set die [[[[ord::get_db] getChip] getBlock] getDieArea]
save_image -width 1600 \
    -area [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    [file join $pnr_dir bta_$stage.png]
