# ----------------------------------------------------------------------------
# bad_clock_input.tcl    Clock tree with one SRAM clocked from the root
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
$input disconnect
$input connect [[[block] findBTerm clk] getNet]

file mkdir [file join $pnr_dir bad]
write_db [file join $pnr_dir bad clock_fault.odb]
