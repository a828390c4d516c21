# ----------------------------------------------------------------------------
# port_drivers.tcl    Constraints without the port driving cells
# ----------------------------------------------------------------------------

# The parent models its own drivers into the block's inputs, so the timing
# views and the input hold are judged with no port driver. set_drive cannot
# replace a driving cell once one is set, so the SDC is read from a copy
# without its set_driving_cell lines. The loads and the rest stay as written.
proc sdc_without_drivers {sdc} {
    set handle [open $sdc r]
    set lines [split [read $handle] \n]
    close $handle
    set kept {}
    set dropped 0
    foreach line $lines {
        if {[regexp {^\s*set_driving_cell\s} $line]} {
            if {[string index [string trimright $line] end] eq "\\"} {
                error "$sdc: a set_driving_cell line runs on, so it cannot be dropped alone"
            }
            incr dropped
            continue
        }
        lappend kept $line
    }
    set handle [file tempfile copy bta_no_drivers.sdc]
    puts $handle [join $kept \n]
    close $handle
    puts "port drivers: $dropped set_driving_cell line(s) of $sdc left out"
    return $copy
}
