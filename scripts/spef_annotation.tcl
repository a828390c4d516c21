# ----------------------------------------------------------------------------
# spef_annotation.tcl    Hand-off netlist and SPEF read together
# ----------------------------------------------------------------------------
# Run by make check-spef with OpenSTA: SPEF_NETLIST, SPEF_FILE and
# SPEF_CORNER (SS, TT or FF) name the files. Reads the netlist with the kit's
# cell views, annotates the SPEF, and passes only if every driver that the
# SPEF leaves without parasitics drives no load (an unused input port or a
# spare cell output). Exits 1 otherwise, and 2 if it cannot judge.

foreach name {SPEF_NETLIST SPEF_FILE SPEF_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "spef_annotation: $name is not set"
        exit 2
    }
}
set corner $::env(SPEF_CORNER)
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
# The same files as the flow reads: the first of each combinational group,
# and the sequential view of 2022-01-23.
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        set found [lsort [glob -nocomplain [file join $lib_dir asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]]]
        if {$found eq ""} {
            puts "spef_annotation: no $corner Liberty for $group $vt"
            exit 2
        }
        read_liberty [lindex $found 0]
    }
    read_liberty [file join $lib_dir asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}
foreach macro {fakeram7_64x256 fakeram_256x64} {
    read_liberty [file join $lib_dir $macro.lib]
}
read_verilog $::env(SPEF_NETLIST)
link_design bta
read_spef $::env(SPEF_FILE)

with_output_to_variable report {
    report_parasitic_annotation -report_unannotated
}
set found ""
set drivers {}
foreach line [split $report \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> found]} {
        continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
        continue
    }
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        lappend drivers $name
    }
}
if {$found eq "" || ![info exists partial]} {
    puts "spef_annotation: the annotation report was not understood"
    exit 2
}

# A driver is a port or an instance pin. Its net's loads are the input pins
# of instances and the output ports on it.
set loaded {}
set unused_ports 0
set spare_pins 0
foreach name $drivers {
    set port [get_ports -quiet $name]
    if {$port ne ""} {
        set net [get_nets -quiet $name]
        incr unused_ports
    } else {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            puts "spef_annotation: driver $name is neither a port nor a pin"
            exit 2
        }
        set net [get_nets -quiet -of_objects $pin]
        incr spare_pins
    }
    # A pin on no net reads back as NULL.
    if {$net eq "" || $net eq "NULL"} {
        continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $ports] > 0} {
        lappend loaded $name
    }
}
puts "spef_annotation: $corner, $found drivers without parasitics ($partial partly), [llength $drivers] listed:\
 $unused_ports input ports, $spare_pins cell pins"
if {[llength $drivers] == 0 && $found > 0} {
    puts "spef_annotation: the report lists none of its $found drivers"
    exit 2
}
if {$partial > 0 || [llength $loaded] > 0} {
    puts "spef_annotation: FAILED: $partial partly annotated, [llength $loaded] with loads: [lrange $loaded 0 9]"
    exit 1
}
puts "spef_annotation: PASSED: no driver with a load lacks parasitics"
