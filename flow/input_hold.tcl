# ----------------------------------------------------------------------------
# input_hold.tcl    Hold at the input ports with no port driver
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] port_drivers.tcl]

# The parent may drive an input straight from its register with no buffer,
# so hold at the inputs is met here with an ideal input transition and the
# specification's minimum input delay of zero, at all three corners: in the
# first spare-cell run node_tag missed by 3.4 ps at TT while FF met. Only the
# input paths change against the tree stage, which repaired every other
# path to its own margin.
set corners {ss tt ff}
set driven_sdc $sdc_file
set sdc_file [sdc_without_drivers $driven_sdc]
open_stage_corners cts $corners
file delete $sdc_file
set sdc_file $driven_sdc
clock_wire_on_m5

# ============================================================================
# Repair
# ============================================================================

# The stock hold repair spent over 600 buffers and 360 resizes on 27
# failing input paths, and disturbed others, so each failing path instead
# gets one buffer a round in front of its register. The routed stage after
# the detailed route mends what routing takes from the margin.
set input_margin 2.0
set hold_target  3.0
set hold_buffer  BUFx2_ASAP7_75t_L
set hold_rounds  8
lower_input_hold_delays $input_margin

estimate_parasitics -placement
puts "input hold before repair, no port driver, $input_margin ps margin:"
input_hold_figures $corners

set hold_buffers {}
for {set round 1} {$round <= $hold_rounds} {incr round} {
    set endpoints [input_hold_endpoints $corners $hold_target]
    if {[llength $endpoints] == 0} {
        break
    }
    lappend hold_buffers {*}[insert_input_hold_buffers $endpoints $hold_buffer]
    puts "input hold round $round: [llength $endpoints] endpoints under $hold_target ps, one buffer each"
    estimate_parasitics -placement
}
if {$round > $hold_rounds} {
    error "input hold not met after $hold_rounds rounds"
}
puts "input hold buffers: [llength $hold_buffers]"

connect_supplies
apply_dfm_rules
detailed_placement
check_placement

estimate_parasitics -placement
puts "input hold after repair:"
input_hold_figures $corners
report_worst_slack -max
report_worst_slack -min

save_stage input_hold
