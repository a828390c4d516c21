# ----------------------------------------------------------------------------
# scan_swap.tcl    Replaces plain flops by their scan twins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_stage pdn

# ============================================================================
# Scan twins
# ============================================================================

# DFFHQN and DFFLQN have the QN of their twins. DFFHQx4 and DFFLQx4 drive Q,
# so their twins get an inverter behind QN.
proc scan_twin {name} {
    if {[regexp {^DFF(H|L)QNx([0-9]+)(_ASAP7_75t_[A-Z]+)$} $name -> edge drive suffix]} {
        return [list SDF${edge}x$drive$suffix 0]
    }
    if {[regexp {^DFF(H|L)Qx([0-9]+)(_ASAP7_75t_[A-Z]+)$} $name -> edge drive suffix]} {
        return [list SDF${edge}x$drive$suffix 1]
    }
    return {}
}

set scan_en [[block] findNet scan_en]
if {$scan_en eq "NULL"} {
    error "no scan_en net in the block"
}

set swapped 0
set inverted 0
set synchronizers {}
set refused {}
foreach inst [[block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF|DH|DL)} $master_name]} {
        continue
    }
    if {[is_synchronizer $inst]} {
        lappend synchronizers [$inst getName]
        continue
    }
    set twin [scan_twin $master_name]
    if {$twin eq ""} {
        lappend refused "[$inst getName] ($master_name)"
        continue
    }
    lassign $twin twin_name needs_inverter
    set twin_master [[ord::get_db] findMaster $twin_name]
    if {$twin_master eq "NULL"} {
        lappend refused "[$inst getName] (no $twin_name)"
        continue
    }

    set name   [$inst getName]
    set clock  [[$inst findITerm CLK] getNet]
    set data   [[$inst findITerm D] getNet]
    set output [expr {$needs_inverter ? [[$inst findITerm Q] getNet] : [[$inst findITerm QN] getNet]}]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create [block] $twin_master $name]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm D] connect $data
    [$flop findITerm SE] connect $scan_en
    if {$needs_inverter && $output ne "NULL"} {
        set suffix [lindex [split $twin_name _] end]
        set inverter_master [[ord::get_db] findMaster INVx2_ASAP7_75t_$suffix]
        set inner [odb::dbNet_create [block] "${name}_qn"]
        set inverter [odb::dbInst_create [block] $inverter_master "${name}_q"]
        [$flop findITerm QN] connect $inner
        [$inverter findITerm A] connect $inner
        [$inverter findITerm Y] connect $output
        incr inverted
    } elseif {$output ne "NULL"} {
        [$flop findITerm QN] connect $output
    }
    incr swapped
}

puts "kept [llength $synchronizers] synchronizer flops:"
foreach name [lsort $synchronizers] {
    puts "  $name"
}
if {[llength $refused] > 0} {
    puts "flops without a scan twin:"
    foreach line $refused {
        puts "  $line"
    }
    error "[llength $refused] flops cannot be made scan flops"
}
if {[llength $synchronizers] < 4} {
    error "only [llength $synchronizers] synchronizer flops found, expected both reset synchronizers"
}
puts "swapped $swapped flops to scan flops, $inverted of them with an inverter"

connect_supplies
save_stage scan_swap
