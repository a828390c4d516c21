# ----------------------------------------------------------------------------
# droute.tcl    Detailed route, fill, checks and final views
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

set corners {ss ff}
open_stage_corners groute $corners
set rules_file [file join $platform_dir rcx_patterns.rules]
set_extraction_rules_file $rules_file

# ============================================================================
# Detailed route
# ============================================================================

# A route that has not closed after 40 minutes is stopped with its
# violations left, so that the stage ends and reports them.
set drc_file [file join $pnr_dir final_drc.rpt]
detailed_route \
    -output_drc        $drc_file \
    -droute_time_limit 2400 \
    -verbose           1

# ============================================================================
# Fill
# ============================================================================

# Each threshold flavour has its own implant, so each needs its own fillers.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
connect_supplies
check_placement

# ============================================================================
# Checks
# ============================================================================

# The router's own check, run afresh on the filled layout, counts every
# marker, those among cells and supplies too.
drt::check_drc -output_file $drc_file
set handle [open $drc_file r]
set route_violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
set wiring_faults    [check_wiring]
set antenna_faults   [check_antennas -report_file [file join $pnr_dir final_antenna.rpt]]
puts "router violations after fill: $route_violations"
puts "wiring faults: $wiring_faults"
puts "antenna violations: $antenna_faults"
if {$route_violations > 0 || $wiring_faults > 0 || $antenna_faults > 0} {
    error "routed layout not clean: $route_violations router violations ($drc_file),\
        $wiring_faults wiring faults, $antenna_faults antenna violations"
}

# ============================================================================
# Final views
# ============================================================================

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
save_stage final
write_verilog [file join $pnr_dir final.v]

# ============================================================================
# Report
# ============================================================================

extract_parasitics -ext_model_file $rules_file
write_spef [file join $pnr_dir final.spef]
read_spef [file join $pnr_dir final.spef]

proc final_report {} {
    global corners route_violations wiring_faults antenna_faults
    puts "routed design at ss and ff, parasitics extracted"
    cell_figures
    puts "router violations $route_violations, wiring faults $wiring_faults, antenna violations $antenna_faults"
    slack_figures $corners
    trunk_layer_misses
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1
}

tee -file [file join $pnr_dir $design.final_timing.rpt] final_report
