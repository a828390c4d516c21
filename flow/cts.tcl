# ----------------------------------------------------------------------------
# cts.tcl    Clock trees, root delay, SRAM taps and repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

set corners {ss ff}
open_stage_corners place $corners 0
clock_wire_on_m5

# ============================================================================
# Clock gates
# ============================================================================

# Each gate is moved to the median of its registers, so that its own branch
# stays short and the trunk reaches it on M5 and M6. The SRAM clock gates
# are placed with their taps further down.
proc drives_macro {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

set moved 0
foreach inst [[block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [drives_macro [$output getNet]]} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] == 0} {
        continue
    }
    set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
}
puts "clock gates moved to the median of their registers: $moved"
detailed_placement

# ============================================================================
# SRAM clock pins
# ============================================================================

# The tree builder would balance the 18 macros on a branch of their own,
# apart from the registers. Each macro clock comes from a clock gate, and
# the gates' clock pins and the macro pins are taken off their nets here.
# Once the tree is built each gate is joined to it, and drives a buffer
# beside each of its macro pins.
set sram_gates [dict create]
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "macro [$inst getName] has no clock connection"
    }
    set gate ""
    foreach driver [[$iterm getNet] getITerms] {
        if {[$driver getIoType] eq "OUTPUT" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set gate [$driver getInst]
        }
    }
    if {$gate eq ""} {
        error "macro [$inst getName] is not clocked through a clock gate"
    }
    dict lappend sram_gates [$gate getName] $iterm
}
set sram_roots [dict create]
dict for {name iterms} $sram_gates {
    set input [[[block] findInst $name] findITerm CLK]
    dict set sram_roots $name [[$input getNet] getName]
    $input disconnect
    foreach iterm $iterms {
        $iterm disconnect
    }
}
puts "SRAM clock pins taken off the clock: [llength [concat {*}[dict values $sram_gates]]] behind [dict size $sram_gates] gates"

# ============================================================================
# Tree
# ============================================================================

set tree_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set root_cell  BUFx12_ASAP7_75t_L

# The registers are held to 15 ps, well inside the 60 ps target, because
# the early SRAM clocks and the 5% derates on the tree take the rest.
clock_tree_synthesis \
    -buf_list  $tree_cells \
    -root_buf  $root_cell \
    -max_skew  15
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach clock {clk clk_reg} {
    lassign [sampled_latency [get_clocks $clock] ss 4] mean low high count
    puts [format "%s tree at ss: mean %.1f ps, %.1f to %.1f ps over %d registers" $clock $mean $low $high $count]
}

# ============================================================================
# Scan order by clock tree
# ============================================================================

# The chains were stitched by location before the tree existed, so a shift
# path often joins two flops whose clocks part near the root. With the 5%
# derates such a path misses hold at once. Each chain is therefore ordered
# again along the tree, and keeps its own flops.

# The next flop of a chain, or the scan output, seen from a net through
# the buffers and inverter pairs that repair put on the way; the cells
# passed are returned.
proc chain_next {net tail} {
    set queue [list [list $net {} 0]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net passed inverted
        set queue [lrange $queue 1 end]
        if {!$inverted} {
            if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $tail] >= 0} {
                return [list out {} $passed]
            }
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "SI" &&
                    [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                    return [list flop [$iterm getInst] $passed]
                }
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
            if {$cell eq ""} {
                continue
            }
            if {[get_property $cell is_buffer]} {
                set flip 0
            } elseif {[get_property $cell is_inverter]} {
                set flip 1
            } else {
                continue
            }
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend queue [list [$output getNet] [concat $passed [list $inst]] [expr {$inverted ^ $flip}]]
            }
        }
    }
    return {}
}

# Buffers and inverters left without loads once the chains are joined anew
# are removed.
proc sweep_buffers {names} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach name [lsort -unique $names] {
            set inst [[block] findInst $name]
            if {$inst eq "NULL"} {
                continue
            }
            set net [[$inst findITerm Y] getNet]
            set loads [llength [$net getBTerms]]
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] eq "INPUT"} {
                    incr loads
                }
            }
            if {$loads == 0} {
                # A scan output's own buffer is kept from repair, but once
                # its port has moved to the new chain end it drives nothing.
                $inst setDoNotTouch 0
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr removed
                set again 1
            }
        }
    }
    return $removed
}

# Clock nets from the port down to a net, through buffers and gates.
set ancestry [dict create]
proc clock_ancestry {net} {
    set name [$net getName]
    if {[dict exists $::ancestry $name]} {
        return [dict get $::ancestry $name]
    }
    set path [list $name]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            continue
        }
        foreach pin {A CLK} {
            set input [[$iterm getInst] findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set path [concat [clock_ancestry [$input getNet]] [list $name]]
                break
            }
        }
    }
    dict set ::ancestry $name $path
    return $path
}

# Flops are ordered by the first place of each of their clock nets in the
# old chain, from the root down, so that shift paths between subtrees are
# taken as high in the tree as they can be and as seldom.
proc compare_ancestry {a b} {
    foreach i [lindex $a 0] j [lindex $b 0] {
        if {$i eq ""} {
            return -1
        }
        if {$j eq ""} {
            return 1
        }
        if {$i != $j} {
            return [expr {$i < $j ? -1 : 1}]
        }
    }
    return [expr {[lindex $a 1] - [lindex $b 1]}]
}

set reordered {}
set hops_before 0
set hops_after  0
set passed_buffers {}
set chain_index 0
while {[set port [[block] findBTerm "scan_in\[$chain_index\]"]] ne "NULL"} {
    set tail_name "scan_out\[$chain_index\]"
    set net   [$port getNet]
    set head  ""
    set flops {}
    while {1} {
        set next [chain_next $net $tail_name]
        if {$next eq ""} {
            error "chain $chain_index ends after [llength $flops] flops without reaching $tail_name"
        }
        lassign $next kind inst passed
        if {$head ne ""} {
            lappend passed_buffers {*}[lmap cell $passed {$cell getName}]
        } elseif {[llength $passed] > 0} {
            set head [[[lindex $passed end] findITerm Y] getNet]
        } else {
            set head $net
        }
        if {$kind eq "out"} {
            break
        }
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }

    set first [dict create]
    set keys {}
    set index 0
    foreach inst $flops {
        set path [clock_ancestry [[$inst findITerm CLK] getNet]]
        foreach name $path {
            if {![dict exists $first $name]} {
                dict set first $name $index
            }
        }
        lappend keys [list $path $index $inst]
        incr index
    }
    set keys [lmap entry $keys {
        lassign $entry path index inst
        list [lmap name $path {dict get $first $name}] $index $inst
    }]
    set order [lmap entry [lsort -command compare_ancestry $keys] {lindex $entry 2}]

    foreach {list counter} [list $flops hops_before $order hops_after] {
        set previous_path ""
        foreach inst $list {
            set path [clock_ancestry [[$inst findITerm CLK] getNet]]
            if {$previous_path ne "" && [lindex $path end-1] ne [lindex $previous_path end-1]} {
                incr $counter
            }
            set previous_path $path
        }
    }

    set previous $head
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set tail [[block] findBTerm $tail_name]
    $tail disconnect
    $tail connect $previous
    lappend reordered [list $chain_index [clock_port [[[lindex $order 0] findITerm CLK] getNet]] $order]
    incr chain_index
}
set removed [sweep_buffers $passed_buffers]
puts "scan chains ordered by clock tree: $chain_index, shift paths between the parents of leaf nets $hops_before before, $hops_after after"
puts "cells on the old shift paths: [llength [lsort -unique $passed_buffers]], removed as unloaded: $removed"

set handle [open [file join $pnr_dir $design.cts.chains] w]
puts $handle "# $design scan chains, ordered along the clock tree in the clock tree stage"
puts $handle "# Each chain runs scan_in to scan_out through the flops listed, SI to QN."
puts $handle "# Every flop inverts, so a chain of odd length inverts the shifted data."
puts $handle "# chain  clock    length  in           out"
foreach entry $reordered {
    lassign $entry index clock order
    puts $handle [format "chain %-3d %-8s %6d  scan_in\[%d\] scan_out\[%d\]" \
        $index $clock [llength $order] $index $index]
    foreach inst $order {
        puts $handle "  [$inst getName]"
    }
}
close $handle

# ============================================================================
# Root delay
# ============================================================================

# Buffers are added between each clock port and its tree while the mean
# insertion delay at ss stays more than half a buffer under the
# specification's 380 ps. They are kept from repair, which would take them
# out again. Extraction after routing reads the clk tree 8 to 10 ps faster
# than this placement estimate (runs r04 and r05), so its estimate is aimed
# 9 ps higher. The short clk_reg tree reads the same in both.
set insertion_target 380.0
set routing_offset   {clk 9.0 clk_reg 0.0}
set delay_cell       BUFx4_ASAP7_75t_L

foreach clock {clk clk_reg} {
    set port  [[block] findBTerm $clock]
    set box   [[lindex [$port getBPins] 0] getBBox]
    set core  [[block] getCoreArea]
    set x     [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y     [microns [expr {[$core yMax] - [dbu 2.0]}]]
    lassign [sampled_latency [get_clocks $clock] ss 4] mean
    set added 0
    set step  24.0
    set aim   [expr {$insertion_target + [dict get $routing_offset $clock]}]
    while {$aim - $mean > $step / 2} {
        set before $mean
        set buffer [insert_buffer -net [[$port getNet] getName] -buffer_cell $delay_cell \
            -location [list $x [expr {$y - 0.27 * $added}]] \
            -buffer_name ${clock}_root_delay -net_name ${clock}_root]
        set_dont_touch $buffer
        incr added
        estimate_parasitics -placement
        lassign [sampled_latency [get_clocks $clock] ss 4] mean
        set step [expr {$mean - $before}]
        if {$step <= 0.0} {
            error "root delay buffer on $clock added no delay"
        }
    }
    puts [format "%s root delay: %d buffers of %.1f ps, mean insertion %.1f ps at ss" $clock $added $step $mean]
}

# ============================================================================
# SRAM taps
# ============================================================================

# A macro clock pin loads 25 fF, as much as 50 flops, so each one gets a
# buffer of its own beside the pin, driven by the macro's clock gate. The
# gate stands at a trunk net of the tree, never behind another gate, chosen
# so that its pins come closest to 20 ps before the registers' mean. The
# read cycle then gains that time, and the SRAM inputs need less hold
# padding. The gate and its long wire add some 40 ps to the buffered feed
# of release 1.1, so the tap lies that much higher in the tree.
set sram_early 20.0
set sram_cell  BUFx6f_ASAP7_75t_L
set gate_cells {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
set gate_slew  45.0
lassign [sampled_latency [get_clocks clk] ss 4] mean low high
set target [expr {max($mean - $sram_early, $high - 55.0)}]
puts [format "SRAM clock target at ss: %.1f ps (registers %.1f to %.1f ps, mean %.1f ps)" $target $low $high $mean]

# Trunk nets below a clock net, through buffers only, with the arrival at
# their driver and its place.
proc tree_taps {root clock} {
    set taps {}
    set queue [list $root]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set trunk 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![is_clock_cell $master] || [string match ICG* $master]} {
                continue
            }
            set trunk 1
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver $iterm
            }
        }
        if {!$trunk || $driver eq ""} {
            continue
        }
        set arrival [rise_latency $clock [sta::db_to_sta_pin $driver] ss]
        if {$arrival eq ""} {
            continue
        }
        lassign [$driver getAvgXY] found x y
        lappend taps [list $net $arrival $x $y]
    }
    return $taps
}

# The gate stands at its tap's driver; detailed placement moves it to the
# nearest free site.
proc place_at_tap {inst tap} {
    lassign $tap net arrival x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Arrivals at a gate's macro pins, their worst distance from the target,
# and the greatest slew at its buffers' inputs.
proc gate_figures {pins buffers} {
    set arrivals [lmap iterm $pins {rise_latency [get_clocks clk] [sta::db_to_sta_pin $iterm] ss}]
    set error [tcl::mathfunc::max {*}[lmap arrival $arrivals {expr {abs($arrival - $::target)}}]]
    set slew 0.0
    foreach buffer $buffers {
        set pin [get_pins -of_objects [get_cells [$buffer getName]] -filter "direction == input"]
        set slew [expr {max($slew, [get_property $pin slew_max] * 1.0)}]
    }
    return [list $arrivals $error $slew]
}

# A far tap pays 0.1 ps a micron from the buffers' centre, to keep the
# gate's wire short.
proc tap_cost {tap x y error} {
    lassign $tap net arrival tap_x tap_y
    return [expr {$error + 0.1 * [microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]}]
}

set master [[ord::get_db] findMaster $sram_cell]
set sram_taps {}
set index 0
foreach name [lsort -dictionary [dict keys $sram_gates]] {
    set gate  [[block] findInst $name]
    set root  [[block] findNet [dict get $sram_roots $name]]
    if {$root eq "NULL"} {
        error "clock net [dict get $sram_roots $name] of $name is gone after the tree"
    }
    set taps [tree_taps $root [get_clocks clk]]
    if {[llength $taps] == 0} {
        error "no trunk under [$root getName] for $name"
    }
    set gate_net [[$gate findITerm GCLK] getNet]
    $gate_net setSigType CLOCK
    set buffers {}
    set xs {}
    set ys {}
    foreach iterm [dict get $sram_gates $name] {
        set macro [$iterm getInst]
        lassign [$iterm getAvgXY] found x y
        set macro_box [$macro getBBox]
        # The pins face the channel: the buffer goes just outside the halo.
        if {abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax])} {
            set buffer_x [expr {[$macro_box xMin] - [dbu 1.2] - [$master getWidth]}]
        } else {
            set buffer_x [expr {[$macro_box xMax] + [dbu 1.2]}]
        }
        set buffer [odb::dbInst_create [block] $master sram_clock_buffer_$index]
        set net [odb::dbNet_create [block] sram_clock_$index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        [$buffer findITerm A] connect $gate_net
        $buffer setLocation $buffer_x $y
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
        lappend xs $buffer_x
        lappend ys $y
        incr index
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lappend sram_taps [list $name $gate [dict get $sram_gates $name] $buffers $x $y $taps]
}

# The smallest gate whose slew at its buffers stays under the target, or
# else the largest; the figures are those of the gate left in place.
proc size_gate {gate pins buffers} {
    foreach cell $::gate_cells {
        $gate swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        set figures [gate_figures $pins $buffers]
        if {[lindex $figures 2] <= $::gate_slew} {
            break
        }
    }
    return $figures
}

# Each gate first takes the tap that a guess of 90 ps from tap to pin ranks
# best. It then tries the ten taps that its measured delay there ranks
# best, each with its own gate size, and keeps the one whose latest or
# earliest pin lies closest to the target. Slew over 60 ps costs 0.5 ps a
# picosecond, as it spreads the pins apart between the corners.
for {set index 0} {$index < [llength $sram_taps]} {incr index} {
    lassign [lindex $sram_taps $index] name gate pins buffers x y taps
    set input [$gate findITerm CLK]
    set ranked [lsort -real -index 0 [lmap tap $taps {
        list [tap_cost $tap $x $y [expr {abs([lindex $tap 1] + 90.0 - $target)}]] $tap}]]
    set tap [lindex $ranked 0 1]
    $input connect [lindex $tap 0]
    place_at_tap $gate $tap
    lassign [size_gate $gate $pins $buffers] arrivals error slew
    set delay [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] -
                     [rise_latency [get_clocks clk] [sta::db_to_sta_pin $input] ss]}]
    set ranked [lsort -real -index 0 [lmap tap $taps {
        list [tap_cost $tap $x $y [expr {abs([lindex $tap 1] + $delay - $target)}]] $tap}]]
    set best ""
    set best_cost ""
    foreach pair [lrange $ranked 0 9] {
        set candidate [lindex $pair 1]
        $input disconnect
        $input connect [lindex $candidate 0]
        place_at_tap $gate $candidate
        lassign [size_gate $gate $pins $buffers] arrivals error slew
        set cost [expr {[tap_cost $candidate $x $y $error] + 0.5 * max(0.0, $slew - 60.0)}]
        if {$best_cost eq "" || $cost < $best_cost} {
            set best [list $candidate [$gate getMaster]]
            set best_cost $cost
        }
    }
    lassign $best tap gate_master
    $input disconnect
    $input connect [lindex $tap 0]
    place_at_tap $gate $tap
    $gate swapMaster $gate_master
    lset sram_taps $index 6 $tap
}
estimate_parasitics -placement
set_dont_touch [get_cells sram_clock_buffer_*]
foreach entry $sram_taps {
    lassign $entry name gate pins buffers x y tap
    set_dont_touch [get_cells $name]
    lassign [gate_figures $pins $buffers] arrivals error slew
    set distance [microns [expr {abs([lindex $tap 2] - $x) + abs([lindex $tap 3] - $y)}]]
    puts [format "  %-36s %-18s fed from %-24s %6.1f um from its buffers, slew %.1f ps" $name \
        [[$gate getMaster] getName] [[lindex $tap 0] getName] $distance $slew]
    foreach iterm $pins arrival $arrivals {
        puts [format "    %-46s arrival %.1f ps" [[$iterm getInst] getName] $arrival]
    }
}

# ============================================================================
# Repair
# ============================================================================

read_constraints_built
clock_wire_on_m5
connect_supplies
apply_dfm_rules
estimate_parasitics -placement

puts "after the tree, before repair:"
slack_figures $corners

limit_slvt

# Setup repair leaves out its last step, which would close near misses by
# moving the clocks of late registers and spend the skew that the SRAMs
# need.
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 5

connect_supplies
apply_dfm_rules
detailed_placement
check_placement

# ============================================================================
# Report
# ============================================================================

proc cts_report {} {
    global corners
    puts "clock tree at ss and ff, parasitics estimated from placement, clock wire on M5"
    cell_figures
    slack_figures $corners
    foreach clock {clk clk_reg} {
        foreach corner $corners {
            lassign [sampled_latency [get_clocks $clock] $corner 4] mean low high count
            puts [format "%s at %s: mean insertion %.1f ps, %.1f to %.1f ps over %d registers" \
                $clock $corner $mean $low $high $count]
        }
    }
    report_clock_skew
    report_clock_latency
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1
}

estimate_parasitics -placement
tee -file [file join $pnr_dir $design.cts_timing.rpt] cts_report

save_stage cts
