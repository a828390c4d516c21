# ----------------------------------------------------------------------------
# synth.tcl    gatesyn synthesis of bta at the slow corner
# ----------------------------------------------------------------------------
# gatesyn tools/synth.tcl FILE_LIST SDC OUT_DIR

if {[llength $argv] != 3} {
    error "usage: gatesyn tools/synth.tcl FILE_LIST SDC OUT_DIR"
}
lassign $argv file_list sdc_file out_dir
file mkdir $out_dir

set_thread_count 4

# ============================================================================
# Libraries
# ============================================================================

# LVT and SLVT at SS carry the logic. The RVT sequential and buffer views are
# read only for the instantiated clock gate (ICGx1_ASAP7_75t_R) and the port
# driver model (BUFx2_ASAP7_75t_R). The macros' views come last, because the
# first library sets the units (ps, fF).
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc kit_lib {group vt} {
    global lib_dir
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
        error "expected one $group $vt SS library in $lib_dir, found [llength $found]"
    }
    return [lindex $found 0]
}

foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [kit_lib $group $vt]
    }
}
read_liberty [kit_lib SEQ RVT]
read_liberty [kit_lib INVBUF RVT]
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram_256x64.lib

# ============================================================================
# Cell choice
# ============================================================================

# The placement flow swaps each DFFHQN flop for its SDFH scan twin, so every
# other flop, latch and scan cell is barred here. Fractional-drive cells (xp,
# x1p) and clock gates stay barred as on the platform.
set_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    SDF*
    ICG*
    DFFHQx4*
    DFFLQ*
    DFFASRHQN*
    DHL*
    DLL*
    *_ASAP7_75t_R
}

# ============================================================================
# Design
# ============================================================================

# File list: one path a line, relative to the repository root, with // or #
# comments.
set sources {}
set list_channel [open $file_list r]
foreach line [split [read $list_channel] "\n"] {
    regsub {(//|#).*$} $line {} line
    set line [string trim $line]
    if {$line eq ""} {
        continue
    }
    if {[string index $line 0] in {- +}} {
        error "$file_list: options are not taken in the file list: $line"
    }
    if {![file isfile $line]} {
        error "$file_list: missing source $line"
    }
    lappend sources $line
}
close $list_channel

# The macros stay black boxes with their Liberty views, also where a list
# names their simulation models.
read_rtl -top bta -blackbox fakeram7_64x256 -blackbox fakeram_256x64 $sources

# Registers pair by name with the RTL for the equivalence and RTL checks, and
# none is merged or stored inverted. Where a four-state run from power-up
# would show x on the cells while the RTL has a value (a choice whose arms
# agree), the choice is built as gates.
set_design_rules -same_polarity -needed_arms
set_register_policy keep
set_keep_registers

# ============================================================================
# Constraints
# ============================================================================

read_sdc -read_dir /opt/signoff $sdc_file

# Every clock-gate wrapper stays as instantiated. A gate whose enable is
# constant would otherwise be removed.
set clock_gates [get_cells -hierarchical *.u_icg]
if {![llength $clock_gates]} {
    error "no clock gate instance (u_icg) found in the design"
}
set_dont_touch $clock_gates

# ============================================================================
# Synthesis
# ============================================================================

# SLVT is priced well above its LVT twin, so it is taken on late paths only
# and its share stays far enough under the specification's 35% for repair.
set_layout_estimate -figures {leak_price 0.4}

synthesize -effort high -stages $out_dir/stages

# ============================================================================
# Reports
# ============================================================================

report_results  > $out_dir/bta_results.rpt
report_estimate > $out_dir/bta_estimate.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/bta_paths.rpt

# Cell counts by type and threshold voltage, from the mapped netlist.
set vt_of {_L LVT _SL SLVT _R RVT}
array set type_count {}
array set type_area {}
array set vt_count {}
array set vt_area {}
set std_count 0
set std_area  0.0
set macro_count 0
set macro_area  0.0

foreach cell [get_cells *] {
    set type [get_property $cell ref_name]
    set area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        incr macro_count
        set macro_area [expr {$macro_area + $area}]
        set vt MACRO
    } else {
        incr std_count
        set std_area [expr {$std_area + $area}]
        set vt OTHER
        if {[regexp {_ASAP7_75t(_[A-Z]+)$} $type -> suffix] && [dict exists $vt_of $suffix]} {
            set vt [dict get $vt_of $suffix]
        }
    }
    incr type_count($type)
    set type_area($type) [expr {[info exists type_area($type)] ? $type_area($type) + $area : $area}]
    incr vt_count($vt)
    set vt_area($vt) [expr {[info exists vt_area($vt)] ? $vt_area($vt) + $area : $area}]
}
if {!$std_count} {
    error "the netlist holds no standard cell"
}

set report [open $out_dir/bta_cells.rpt w]
puts $report "bta cells after synthesis (areas in um2)"
puts $report ""
puts $report [format "%-12s %10s %12s" "Total" "Cells" "Area"]
puts $report [format "%-12s %10d %12.2f" "standard" $std_count $std_area]
puts $report [format "%-12s %10d %12.2f" "macro" $macro_count $macro_area]
puts $report ""
puts $report [format "%-12s %10s %8s %12s" "Vt" "Cells" "Share" "Area"]
foreach vt {LVT SLVT RVT OTHER} {
    set count [expr {[info exists vt_count($vt)] ? $vt_count($vt) : 0}]
    set area  [expr {[info exists vt_area($vt)] ? $vt_area($vt) : 0.0}]
    puts $report [format "%-12s %10d %7.2f%% %12.2f" $vt $count [expr {100.0 * $count / $std_count}] $area]
}
puts $report ""
puts $report [format "%-28s %10s %12s" "Cell" "Count" "Area"]
foreach type [lsort [array names type_count]] {
    puts $report [format "%-28s %10d %12.2f" $type $type_count($type) $type_area($type)]
}
close $report

write_netlist $out_dir/bta.v
