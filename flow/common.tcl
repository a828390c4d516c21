# ----------------------------------------------------------------------------
# common.tcl    Paths, libraries and stage hand-over for the bta flow
# ----------------------------------------------------------------------------

# ============================================================================
# Paths
# ============================================================================

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set design        bta
set platform_dir  [env_or PLATFORM_DIR [file join $::env(FLOW_HOME) platforms asap7]]
set pnr_dir       [env_or PNR_DIR build/pnr]
set netlist_file  [env_or PNR_NETLIST build/synth/bta.v]
set sdc_file      [env_or PNR_SDC constraints/bta_func.sdc]
set pin_file      [env_or PNR_PINS flow/bta.pins]
set threads       [env_or PNR_THREADS 4]

set tech_lef      [file join $platform_dir lef asap7_tech_1x_201209.lef]
set lib_dir       [file join $platform_dir lib NLDM]

file mkdir $pnr_dir
set_thread_count $threads

# ============================================================================
# Libraries
# ============================================================================

# Cell library suffix of each threshold flavour, as the cell names carry it.
set vt_flavours {R RVT L LVT SL SLVT}

proc cell_lef {flavour} {
    return [file join $::platform_dir lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}

proc macro_lef {master} {
    return [file join $::platform_dir lef $master.lef]
}

# Slow corner only: SS, 0.63 V, 100 C.
proc cell_liberty {flavour} {
    set vt [dict get $::vt_flavours $flavour]
    set files {}
    foreach group {AO INVBUF OA SIMPLE} {
        set found [lsort [glob -nocomplain [file join $::lib_dir asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]]]
        if {$found eq ""} {
            error "no SS Liberty for $group $vt in $::lib_dir"
        }
        lappend files [lindex $found 0]
    }
    lappend files [file join $::lib_dir asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
    return $files
}

proc macro_liberty {master} {
    return [file join $::lib_dir $master.lib]
}

# Flavours and macros in use, read off the database once it is loaded.
proc used_libraries {} {
    set flavours {}
    set macros {}
    foreach lib [[ord::get_db] getLibs] {
        set name [$lib getName]
        if {[regexp {^asap7sc7p5t_28_([A-Z]+)_1x} $name -> flavour]} {
            lappend flavours $flavour
        } elseif {[regexp {^fakeram} $name]} {
            lappend macros $name
        }
    }
    return [list $flavours $macros]
}

proc read_libraries {flavours macros} {
    foreach flavour $flavours {
        foreach file [cell_liberty $flavour] {
            read_liberty $file
        }
    }
    foreach master $macros {
        read_liberty [macro_liberty $master]
    }
}

# ============================================================================
# Stage hand-over
# ============================================================================

proc stage_file {stage ext} {
    return [file join $::pnr_dir $stage.$ext]
}

proc open_database {path} {
    read_db $path
    lassign [used_libraries] flavours macros
    read_libraries $flavours $macros
    read_sdc $::sdc_file
    source [file join $::platform_dir setRC.tcl]
}

# The kit's own exclusions, the flops without a scan twin, and RVT, which
# the netlist holds only in the clock-gate wrapper.
proc apply_dont_use {} {
    set cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}
    lassign [used_libraries] flavours macros
    if {[llength [lsearch -all -inline -not $flavours R]] > 0} {
        lappend cells *_ASAP7_75t_R
    }
    set_dont_use $cells
}

proc open_stage {stage} {
    open_database [stage_file $stage odb]
    apply_dont_use
    apply_dfm_rules
}

proc save_stage {stage} {
    write_db [stage_file $stage odb]
    write_def [stage_file $stage def]
}

# Supply pins of every cell, rerun wherever cells are added.
proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
}

proc block {} {
    return [[[ord::get_db] getChip] getBlock]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db] getDbuPerMicron])}]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db] getDbuPerMicron]}]
}

# ============================================================================
# Manufacturability rules
# ============================================================================

# The rules are written into the block by setup.tcl, so that every later
# stage, the checks and the DFM count read one setting.
proc block_property {name} {
    set property [odb::dbProperty_find [block] $name]
    if {$property eq "NULL" || $property eq ""} {
        error "block property $name is missing: run the setup stage"
    }
    return [$property getValue]
}

proc set_block_property {name value} {
    set property [odb::dbProperty_find [block] $name]
    if {$property ne "NULL" && $property ne ""} {
        odb::dbProperty_destroy $property
    }
    odb::dbStringProperty_create [block] $name $value
}

proc is_clock_cell {master_name} {
    set cell [get_lib_cells -quiet */$master_name]
    if {$cell eq ""} {
        return 0
    }
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        return 1
    }
    return [string match ICG* $master_name]
}

proc clock_network_nets {} {
    set queue {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set net [[block] findNet [get_full_name $source]]
            if {$net ne "NULL"} {
                lappend queue $net
            }
        }
    }
    set seen [dict create]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] $net
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {![is_clock_cell [[$inst getMaster] getName]]} {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return [dict values $seen]
}

# Trunks are the clock nets that drive a clock buffer, inverter or clock
# gate, whatever else they drive.
proc trunk_nets {} {
    set trunks {}
    foreach net [clock_network_nets] {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT" &&
                [is_clock_cell [[[$iterm getInst] getMaster] getName]]} {
                lappend trunks $net
                break
            }
        }
    }
    return $trunks
}

proc apply_dfm_rules {} {
    set masters [block_property dfm_padded_masters]
    set_placement_padding -masters $masters -left 1 -right 1

    set layers [block_property dfm_trunk_layers]
    set names {}
    foreach net [trunk_nets] {
        lappend names [$net getName]
    }
    # The make include names the router's own command for the layer range of
    # single nets.
    set command [env_or PNR_NET_LAYERS ""]
    if {$command eq ""} {
        error "PNR_NET_LAYERS names no command for the trunk layer range"
    }
    if {[llength $names] > 0} {
        {*}$command [join $layers -] [get_nets $names]
    }
    puts "DFM rules: [llength $masters] padded masters, [llength $names] trunk nets on [join $layers -]"
}

# ============================================================================
# Macros
# ============================================================================

# Bank and field come from the instance name: words bank and field with a
# number, or else exactly two numbers in the name, bank first.
proc bank_and_field {name} {
    if {[regexp -nocase {bank[^0-9]*([0-9]+)} $name -> bank] &&
        [regexp -nocase {field[^0-9]*([0-9]+)} $name -> field]} {
        return [list $bank $field]
    }
    set numbers [regexp -all -inline {[0-9]+} $name]
    if {[llength $numbers] == 2} {
        return $numbers
    }
    error "cannot read bank and field from macro name $name"
}

# ============================================================================
# Clocks of registers
# ============================================================================

# The clock of a flop is the port found by walking back from its clock pin
# through clock gates, buffers and inverters.
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} {
                continue
            }
            set inputs {}
            foreach pin [[$iterm getInst] getITerms] {
                if {[$pin getIoType] eq "INPUT" && [$pin getNet] ne "NULL"} {
                    if {[[$pin getMTerm] getSigType] eq "CLOCK"} {
                        set inputs [list $pin]
                        break
                    }
                    lappend inputs $pin
                }
            }
            if {[llength $inputs] == 1} {
                set next [[lindex $inputs 0] getNet]
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}

# ============================================================================
# Synchronizers
# ============================================================================

# The synchronizer wrappers keep plain flops and stay out of the chains.
# With a hierarchical netlist their module names decide. In a flat netlist a
# flop belongs to one when its own register is one of the wrappers' two
# stages (stage1, stage2) or a step of its path names a synchronizer.
set sync_modules   {bta_sync bta_reset_sync}
set sync_registers {stage1 stage2}
set sync_pattern   {*sync*}

proc is_synchronizer {inst} {
    set module [$inst getModule]
    while {$module ne "NULL" && $module ne ""} {
        if {[$module getName] in $::sync_modules} {
            return 1
        }
        set parent [$module getModInst]
        if {$parent eq "NULL" || $parent eq ""} {
            break
        }
        set module [$parent getParent]
    }
    set path  [string map {\\ {}} [$inst getName]]
    regsub {\$.*$} $path {} path
    set steps [split $path ./]
    regsub {\[[0-9]+\]$} [lindex $steps end] {} register
    if {$register in $::sync_registers && [llength $steps] > 1} {
        return 1
    }
    foreach step [lrange $steps 0 end-1] {
        if {[string match $::sync_pattern $step]} {
            return 1
        }
    }
    return 0
}
