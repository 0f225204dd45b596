# ---------------------------------------------------------------------------
# eco.tcl : timing repair on the routed database, on extracted parasitics
# ---------------------------------------------------------------------------
# The routed wires are extracted, and setup and hold are repaired on those
# parasitics at SS_aged and FF by threshold swaps alone. Flavours of a cell
# share its footprint, so no cell moves and no wire changes. With nothing to
# repair, the routed database passes through unchanged. A violation that the
# detailed router left stays: routing it again on this database stopped the
# router (unvisited pins on nets that kept their wires, then signal 11).

source [file join [file dirname [info script]] common.tcl]

# Extraction drops the router's patches from the database in memory (the
# final database lost 13 shapes and 83 nets opened when it was written after
# one), so the swaps found here are applied to the routed database in a
# session of its own, which reads nothing else.
if {[info exists env(ECO_APPLY)]} {
    read_db $flow_dir/slew.odb
    set block [ord::get_db_block]
    set_routing_layers -signal M2-[lindex $grade(signal_layers) end] -clock [join $grade(clock_layers) -]
    read_guides $flow_dir/slew.guide
    set swaps [open $flow_dir/eco_swaps.txt]
    set applied 0
    foreach line [split [read $swaps] \n] {
        if {[llength $line] != 2} continue
        lassign $line name master_name
        set inst [$block findInst $name]
        set master [[ord::get_db] findMaster $master_name]
        if {$inst eq "NULL" || $master eq "NULL"} { error "cannot swap $name to $master_name" }
        if {![$inst swapMaster $master]} { error "swap of $name to $master_name refused" }
        incr applied
    }
    close $swaps
    puts "swaps applied to the routed database: $applied"
    write_db $flow_dir/eco.odb
    exit
}

load_built_stage slew
set block [ord::get_db_block]
set started [clock seconds]
proc elapsed {step} {
    puts [format "%-28s %5d s" $step [expr {[clock seconds] - $::started}]]
}
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
set signal_top [lindex $grade(signal_layers) end]
set_routing_layers -signal M2-$signal_top -clock [join $grade(clock_layers) -]

# A cell swap tells the global router of the cell's nets. Without the guides
# of the routed design loaded, that callback crashed this release (signal 11
# in addDirtyNet). The transition repair stage writes the guides of every
# net, its new ones too.
read_guides $flow_dir/slew.guide

proc extract {name} {
    global platform flow_dir
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $flow_dir/$name.spef
    foreach corner {SS_aged FF} {
        read_spef -corner $corner $flow_dir/$name.spef
    }
}
# The scan enable tree names each buffer and its output net alike, and the
# parasitics reader then takes that net's nodes for the buffer's pins, so
# such nets take a suffix first (as in the final stage).
set instance_names [dict create]
foreach inst [$block getInsts] { dict set instance_names [$inst getName] 1 }
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $instance_names $name]} continue
    if {[$block findNet ${name}_net] ne "NULL"} { error "net ${name}_net exists already" }
    $net rename ${name}_net
}

define_process_corner -ext_model_index 0 X
extract eco_before

# Port budgets count from the register nearest the mean clock arrival, which
# the constraints pick when they are read. Read before extraction, they took
# another register than sign-off does, and one input path read +9.3 ps here
# and -0.002 ps in sign-off (run 8). Read again on the extracted wires, with
# both corners loaded, the same path reads -4.7 ps, on the safe side.
read_constraints
set_propagated_clock [all_clocks]
report_stage eco_before
report_worst_paths eco_before 20
elapsed "extraction"

# Margins: the sign-off extraction and the flow's differ by a few ps.
set setup_margin 5
set hold_margin  5
set setup_worst [sta::worst_slack -max]
set hold_worst  [sta::worst_slack -min]
set repair [expr {$setup_worst < $setup_margin || $hold_worst < $hold_margin}]

set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Only masters may change here. Pin swaps by the resizer left the extracted
# parasitics unmatched on the swapped nets (STA-1651), so the stage read the
# binding path 16 ps better than the final extraction, and the swaps never
# reached the routed database (run 7). Connections are compared at the end.
proc connections {} {
    set pairs [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set list {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            lappend list [[$iterm getMTerm] getName] [$net getName]
        }
        dict set pairs [$inst getName] [lsort -stride 2 $list]
    }
    return $pairs
}
set connections_before [connections]
if {!$repair} {
    puts "no repair needed: setup $setup_worst ps, hold $hold_worst ps"
}

# ---------------------------------------------------------------------------
# Setup by threshold swaps
# ---------------------------------------------------------------------------
# Buffering and sizing need new wires and new places. In this release they
# also crashed on a routed database (RSZ-0074, signal 11 in the global
# router), and rerouting around them from fresh guides left the detailed
# router with over a million violations. Threshold swaps need neither.
# A swap makes the resizer estimate the cell's nets again from placement,
# so the extracted parasitics are read back before every judgement.
proc restore_parasitics {} {
    global flow_dir
    foreach corner {SS_aged FF} {
        read_spef -corner $corner $flow_dir/eco_before.spef
    }
}
free_slvt

# ---------------------------------------------------------------------------
# Hold by threshold swaps
# ---------------------------------------------------------------------------
# A hold miss is mended by a slower flavour of the last cell before its
# endpoint that has one, provided that cell keeps 10 ps of setup slack.
# Flops and clock gates stay out of SLVT, as in timing repair.
proc faster_flavour {master} {
    if {[regexp {^(SDF|DFF|ICG)} $master]} {
        if {[regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} faster]} { return $faster }
        return ""
    }
    if {[regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} faster]} { return $faster }
    if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster]} { return $faster }
    return ""
}

proc slower_flavour {master} {
    if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} slower]} { return $slower }
    if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} slower]} { return $slower }
    return ""
}

# Setup swaps, then hold swaps, in passes until neither has work left
for {set pass 0} {$repair && $pass < 4} {incr pass} {
    restore_parasitics
    set setup_before [sta::worst_slack -max]
    if {$setup_before < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_pin_swap \
            -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
    }
    # The resizer judges its swaps on estimated nets, so the paths still
    # short on the extracted wires get faster flavours here: on each, up to
    # three cells with the largest delays, while they keep 10 ps of hold slack.
    for {set round 0} {$round < 10} {incr round} {
        restore_parasitics
        set paths [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
            -slack_max $setup_margin]
        if {![llength $paths]} break
        set candidates {}
        foreach path $paths {
            set stages {}
            set previous 0.0
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set arrival [get_property $point arrival]
                if {[get_property $pin direction] eq "output"} {
                    lappend stages [list [get_property $pin full_name] [expr {$arrival - $previous}]]
                }
                set previous $arrival
            }
            lappend candidates [lsort -real -decreasing -index 1 $stages]
        }
        set changed 0
        set done [dict create]
        foreach stages $candidates {
            set taken 0
            foreach stage $stages {
                if {$taken == 3} break
                set pin  [get_pins [lindex $stage 0]]
                set inst [get_cells -of_objects $pin]
                set name [get_property $inst full_name]
                if {[dict exists $done $name]} continue
                set faster [faster_flavour [get_property [get_property $inst liberty_cell] name]]
                if {$faster eq ""} continue
                if {[get_property $pin slack_min] < 10.0} continue
                replace_cell $name $faster
                dict set done $name 1
                incr changed
                incr taken
            }
        }
        puts "setup round $round: [llength $paths] endpoints under the margin, $changed cells swapped"
        if {!$changed} break
    }
    set swapped 0
    for {set round 0} {$repair && $round < 8} {incr round} {
        restore_parasitics
        set paths [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
            -slack_max $hold_margin]
        if {![llength $paths]} break
        # Paths go stale once a cell is swapped, so their cells are read first.
        set candidates {}
        foreach path $paths {
            set cells {}
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] eq "output"} {
                    lappend cells [get_property $pin full_name]
                }
            }
            lappend candidates [lreverse $cells]
        }
        set endpoints [llength $paths]
        set changed 0
        set done [dict create]
        foreach cells $candidates {
            foreach output $cells {
                set pin  [get_pins $output]
                set inst [get_cells -of_objects $pin]
                set name [get_property $inst full_name]
                if {[dict exists $done $name]} break
                set slower [slower_flavour [get_property [get_property $inst liberty_cell] name]]
                if {$slower eq ""} continue
                if {[get_property $pin slack_max] < 10.0} continue
                replace_cell $name $slower
                dict set done $name 1
                incr changed
                break
            }
        }
        incr swapped $changed
        puts "hold round $round: $endpoints endpoints under the margin, $changed cells swapped"
        if {!$changed} break
    }
    restore_parasitics
    set setup_after [sta::worst_slack -max]
    set hold_after  [sta::worst_slack -min]
    puts [format "pass %d: setup %.1f ps, hold %.1f ps, %d hold swaps" $pass $setup_after $hold_after $swapped]
    elapsed "repair pass $pass"
    if {$setup_after >= 0 && $hold_after >= 0} break
    if {$setup_after <= $setup_before && !$swapped} break
}

set changed 0
dict for {name pairs} [connections] {
    if {![dict exists $connections_before $name] || [dict get $connections_before $name] ne $pairs} {
        puts "connections changed: $name"
        incr changed
    }
}
if {$changed || [dict size $connections_before] != [llength [$block getInsts]]} {
    error "the repair changed the connections of $changed instances"
}
restore_parasitics
report_stage eco_after
report_worst_paths eco_after 20
# ---------------------------------------------------------------------------
# Swaps onto the routed database
# ---------------------------------------------------------------------------
set swaps [open $flow_dir/eco_swaps.txt w]
set count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict get $masters_before [$inst getName]] eq $master} continue
    puts $swaps [list [$inst getName] $master]
    incr count
}
close $swaps
puts "cells swapped: $count"
if {[catch {exec env ECO_APPLY=1 openroad -no_init -no_splash -exit [info script] > $flow_dir/logs/eco_apply.log 2>@1}]} {
    error "applying the swaps failed: see $flow_dir/logs/eco_apply.log"
}
puts [exec tail -1 $flow_dir/logs/eco_apply.log]
elapsed "save"
