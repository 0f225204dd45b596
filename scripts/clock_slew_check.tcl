# ---------------------------------------------------------------------------
# clock_slew_check.tcl : transition on clock paths against the SDC's clock cap
# ---------------------------------------------------------------------------
# Run as: CLOCK_SLEW_DB=build/flow/final.odb CLOCK_SLEW_SPEF=build/flow/final.spef \
#         openroad -no_init -no_splash -exit scripts/clock_slew_check.tcl
# or, on a netlist with no layout (the check's own cases):
#         CLOCK_SLEW_VERILOG=NETLIST CLOCK_SLEW_TOP=TOP CLOCK_SLEW_SDC=FILE ...
# Optional: CLOCK_SLEW_MODES (default "func shift"), CLOCK_SLEW_OUT (report
# file). GRADE_SETTINGS and FLOW_HOME as for the flow.
#
# The constraints cap the transition at 80 ps on every pin and at 50 ps on
# clock paths (set_max_transition -clock_path). The installed timer leaves
# the clock-path cap out of 'report_check_types -max_slew', so a clock pin is
# judged there against the design's cap alone. This check judges every pin
# that a clock reaches (the timer's clock network: the port, the tree's
# buffers and gates, and the register and memory clock pins) against the
# clock-path cap that the constraints set, taken from the constraints
# themselves. Each mode and corner is timed in a session of its own; the
# check passes only if every session ran and no pin is over the cap.

source $env(GRADE_SETTINGS)
set platform $env(FLOW_HOME)/platforms/asap7
set corners  {SS_aged TT FF}
set modes    [expr {[info exists env(CLOCK_SLEW_MODES)] ? $env(CLOCK_SLEW_MODES) : "func shift"}]

# ---------------------------------------------------------------------------
# Driver
# ---------------------------------------------------------------------------
if {![info exists env(CLOCK_SLEW_CORNER)]} {
    if {!([info exists env(CLOCK_SLEW_DB)] && [file exists $env(CLOCK_SLEW_DB)]) &&
        !([info exists env(CLOCK_SLEW_VERILOG)] && [file exists $env(CLOCK_SLEW_VERILOG)])} {
        puts stderr "clock_slew_check: neither CLOCK_SLEW_DB nor CLOCK_SLEW_VERILOG names a file"
        puts "CLOCK_SLEW FAIL: no design"
        exit 1
    }
    set lines {}
    set design [expr {[info exists env(CLOCK_SLEW_DB)] ? $env(CLOCK_SLEW_DB) : $env(CLOCK_SLEW_VERILOG)}]
    set parasitics [expr {[info exists env(CLOCK_SLEW_SPEF)] ? $env(CLOCK_SLEW_SPEF) : "none (pin loads only, or estimates on a placed database)"}]
    lappend lines "Transition on clock paths against the constraints' clock-path cap"
    lappend lines "design $design, parasitics $parasitics"
    lappend lines ""
    lappend lines [format "%-6s %-8s %6s %8s %6s %8s  %s" mode corner pins cap over worst "worst pins"]
    set faults 0
    foreach mode $modes {
        foreach corner $corners {
            set env(CLOCK_SLEW_CORNER) $corner
            set env(CLOCK_SLEW_MODE) $mode
            if {[catch {exec openroad -no_init -no_splash -exit [info script] 2>@1} output]} {
                puts stderr $output
                lappend lines "$mode $corner: the session failed"
                incr faults
                continue
            }
            set found [regexp -all -inline -line {^SLEW .*$} $output]
            if {[llength $found] != 1} {
                puts stderr $output
                lappend lines "$mode $corner: the session gave no single SLEW line"
                incr faults
                continue
            }
            lassign [lindex $found 0] - - - count cap over worst names
            if {$count == 0} {
                lappend lines "$mode $corner: no pin on a clock path"
                incr faults
                continue
            }
            if {$over > 0} { incr faults }
            lappend lines [format "%-6s %-8s %6d %8.1f %6d %8.2f  %s" $mode $corner $count $cap $over $worst [join $names " "]]
        }
    }
    unset env(CLOCK_SLEW_CORNER) env(CLOCK_SLEW_MODE)
    lappend lines ""
    lappend lines [expr {$faults ? "CLOCK_SLEW FAIL: $faults mode and corner sessions failed or had pins over the cap"
                                 : "CLOCK_SLEW PASS: no pin on a clock path over the cap"}]
    set text [join $lines \n]
    puts $text
    if {[info exists env(CLOCK_SLEW_OUT)]} {
        set file [open $env(CLOCK_SLEW_OUT) w]
        puts $file $text
        close $file
    }
    exit [expr {$faults ? 1 : 0}]
}

# ---------------------------------------------------------------------------
# One mode at one corner
# ---------------------------------------------------------------------------
set corner $env(CLOCK_SLEW_CORNER)
set mode   $env(CLOCK_SLEW_MODE)
suppress_message STA 1212
switch $corner {
    SS_aged { set libraries [concat $grade(slow_libs) $grade(slow_macros)] }
    FF      { set libraries [concat $grade(fast_libs) $grade(typical_macros)] }
    TT {
        set libraries {}
        foreach vt {LVT RVT SLVT} {
            foreach pattern [list AO_${vt}_TT_nldm_*.lib.gz INVBUF_${vt}_TT_nldm_*.lib.gz OA_${vt}_TT_nldm_*.lib.gz \
                                 SIMPLE_${vt}_TT_nldm_*.lib.gz SEQ_${vt}_TT_nldm_*.lib] {
                set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_$pattern]
                if {[llength $found] != 1} { error "no single TT library for $pattern" }
                lappend libraries {*}$found
            }
        }
        lappend libraries {*}$grade(typical_macros)
    }
}
# The first library read sets the units of the constraints (ps and fF).
foreach lib $libraries { read_liberty $lib }

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
foreach lef $grade(macro_lefs) { read_lef $lef }
if {[info exists env(CLOCK_SLEW_DB)]} {
    read_db $env(CLOCK_SLEW_DB)
    set sdc constraints/tag_enforcer_$mode.sdc
} else {
    read_verilog $env(CLOCK_SLEW_VERILOG)
    link_design $env(CLOCK_SLEW_TOP)
    set sdc $env(CLOCK_SLEW_SDC)
}

# The clock-path cap is read from the constraints as they set it.
set clock_caps {}
rename set_max_transition set_max_transition_sta
proc set_max_transition {args} {
    if {[lsearch -exact $args -clock_path] >= 0} {
        lappend ::clock_caps [lindex [lsearch -inline -all -not -glob $args -*] 0]
    }
    set_max_transition_sta {*}$args
}
set ::clock_tree_built 1
read_sdc $sdc
if {[llength $clock_caps] != 1} {
    error "the constraints set [llength $clock_caps] clock-path transition caps, not one"
}
set cap [lindex $clock_caps 0]
if {![string is double -strict $cap] || $cap <= 0} { error "clock-path cap '$cap' is not a time" }
set_propagated_clock [all_clocks]

if {[info exists env(CLOCK_SLEW_DB)]} {
    source $platform/setRC.tcl
    if {[info exists env(CLOCK_SLEW_SPEF)]} {
        read_spef $env(CLOCK_SLEW_SPEF)
    } else {
        set_wire_rc -clock -layer [lindex $grade(clock_layers) 0]
        estimate_parasitics -placement
    }
}

# Every pin that a clock reaches, and its worst transition (rise or fall)
set count 0
set over {}
set worst 0.0
set worst_pin "-"
foreach pin [get_pins -hierarchical *] {
    if {![llength [get_property $pin clocks]]} continue
    incr count
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $cap} { lappend over [list [get_full_name $pin] $slew] }
}
set over [lsort -real -decreasing -index 1 $over]
set shown [expr {[llength $over] ? [lrange $over 0 2] : [list [list $worst_pin $worst]]}]
set names [lmap item $shown { format "%s(%.2f)" {*}$item }]
puts [format "SLEW %s %s %d %s %d %.3f %s" $mode $corner $count $cap [llength $over] $worst [list $names]]
