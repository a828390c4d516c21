# ----------------------------------------------------------------------------
# bad_reset_input.tcl    Routed database with an asynchronously cleared reset synchronizer
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_database [stage_file final odb]

# Both stages of the core reset synchronizer become flops with an
# asynchronous clear (RESETN) on the buffered rst_n, and their set pins are
# tied high. The internal reset then falls as soon as rst_n does, not on a
# clk edge, so the reset timing check must find rst_n reaching the flops
# behind the synchronizer.
set master [[ord::get_db] findMaster DFFASRHQNx1_ASAP7_75t_L]
set tie    [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L]
if {$master eq "NULL" || $tie eq "NULL"} {
    error "the kit has no DFFASRHQNx1_ASAP7_75t_L or TIEHIx1_ASAP7_75t_L"
}
set first_inst [[block] findInst {u_core_reset.stage1$_DFF_P_}]
if {$first_inst eq "NULL"} {
    error "no first stage of the core reset synchronizer in the final database"
}
set reset_net [[$first_inst findITerm D] getNet]
if {$reset_net eq "NULL"} {
    error "the first stage of the core reset synchronizer has no D net"
}

set high_net [odb::dbNet_create [block] bad_reset_tie]
set tie_inst [odb::dbInst_create [block] $tie bad_reset_tiehi]
[$tie_inst findITerm H] connect $high_net
lassign [$first_inst getLocation] x y
$tie_inst setLocation $x $y
$tie_inst setPlacementStatus PLACED

foreach stage {stage1 stage2} {
    set name "u_core_reset.${stage}\$_DFF_P_"
    set old [[block] findInst $name]
    if {$old eq "NULL"} {
        error "no $name in the final database"
    }
    set nets [dict create]
    foreach pin {CLK D QN} {
        set net [[$old findITerm $pin] getNet]
        dict set nets $pin $net
        if {$net ne "NULL" && [$net getWire] ne "NULL" && [$net getWire] ne ""} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    lassign [$old getLocation] x y
    odb::dbInst_destroy $old
    set new [odb::dbInst_create [block] $master $name]
    $new setLocation $x $y
    $new setPlacementStatus PLACED
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$new findITerm $pin] connect $net
        }
    }
    [$new findITerm RESETN] connect $reset_net
    [$new findITerm SETN] connect $high_net
    puts "$name: [$master getName] with RESETN on [$reset_net getName]"
}
if {[$reset_net getWire] ne "NULL" && [$reset_net getWire] ne ""} {
    odb::dbWire_destroy [$reset_net getWire]
}

file mkdir [file join $pnr_dir bad]
write_db [file join $pnr_dir bad reset_fault.odb]
