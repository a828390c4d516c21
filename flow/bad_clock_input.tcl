# ----------------------------------------------------------------------------
# bad_clock_input.tcl    Clock trees with an early SRAM or a gated spare
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_database [stage_file cts odb]

# The buffer of the first SRAM clock pin is fed from the clock port itself,
# ahead of the root delay and the whole tree.
set buffer [[block] findInst sram_clock_buffer_0]
if {$buffer eq "NULL"} {
    error "no SRAM clock buffer in the clock tree stage"
}
$buffer setDoNotTouch 0
set input [$buffer findITerm A]
set feed [$input getNet]
$input disconnect
$input connect [[[block] findBTerm clk] getNet]

file mkdir [file join $pnr_dir bad]
write_db [file join $pnr_dir bad clock_fault.odb]
$input disconnect
$input connect $feed

# A second copy, with the SRAM clock restored and one spare flop clocked
# behind a clock gate.
set spare ""
foreach inst [[block] getInsts] {
    if {[string match spare_*_sdff [$inst getName]]} {
        set spare $inst
        break
    }
}
set gate ""
foreach inst [[block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        set gate $inst
        break
    }
}
if {$spare eq "" || $gate eq ""} {
    error "no spare flop or no clock gate in the clock tree stage"
}
set clock_pin [$spare findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$gate findITerm GCLK] getNet]
puts "spare [$spare getName] clocked behind [$gate getName]"
write_db [file join $pnr_dir bad spare_gated.odb]
