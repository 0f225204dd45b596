# ---------------------------------------------------------------------------
# slew.tcl : transition repair on the routed database, on extracted parasitics
# ---------------------------------------------------------------------------
# Estimates at global route miss the pins that the routed wires take over
# the transition cap: of the 276 pins over 80 ps at SS_aged in run 9, 46 read
# 60 ps or less on the global-route parasitics, where 16,145 other pins read
# over 60 ps too, so no margin at that stage finds them alone (run 10 record).
# Their nets are short detours with weak drivers: 2-pin nets with buffers of
# drive 2 to 6, or small gates, routed 1.5 to 2 times their half perimeter.
#
# The stage runs in two sessions. The first extracts the routed database and
# writes the parasitics. The second reads the routed database afresh, since
# an extraction drops the router's patches from the database in memory, and
# reads those parasitics. On them, each driver of a pin over the cap less
# 10% takes the next drive strength of its own kind and flavour, in rounds,
# each judged on the extracted wires. Only the resized cells are legalized
# (every other cell is locked meanwhile), the wires of their nets are
# destroyed, and those nets alone are routed again, globally and in detail.
# The drivers with no larger size are listed and left.

source [file join [file dirname [info script]] common.tcl]
load_built_stage route
set block [ord::get_db_block]
set started [clock seconds]
proc elapsed {step} {
    puts [format "%-28s %5d s" $step [expr {[clock seconds] - $::started}]]
}
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
set signal_top [lindex $grade(signal_layers) end]
set_routing_layers -signal M2-$signal_top -clock [join $grade(clock_layers) -]

# The incremental global route of the second session starts from the
# guides, which name the nets as the router left them.
if {[info exists env(SLEW_APPLY)]} {
    read_guides $flow_dir/global_route.guide
}

# The scan enable tree names each buffer and its output net alike, and the
# parasitics reader then takes that net's nodes for the buffer's pins, so
# such nets take a suffix first (as in the repair and final stages).
set instance_names [dict create]
foreach inst [$block getInsts] { dict set instance_names [$inst getName] 1 }
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $instance_names $name]} continue
    if {[$block findNet ${name}_net] ne "NULL"} { error "net ${name}_net exists already" }
    $net rename ${name}_net
}

set spef $flow_dir/slew_before.spef
if {![info exists env(SLEW_APPLY)]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    elapsed "extraction"
    set log $flow_dir/logs/slew_apply.log
    if {[catch {exec env SLEW_APPLY=1 openroad -no_init -no_splash -exit [info script] > $log 2>@1}]} {
        puts [exec tail -30 $log]
        error "transition repair failed: see $log"
    }
    puts [exec grep -E "^(before|transition round|clock buffers over|resized|legalized|nets with a resized|nets routed again|drivers with no larger size|buffers inserted)" $log]
    exit
}

# ---------------------------------------------------------------------------
# Resizing on the extracted wires
# ---------------------------------------------------------------------------
proc restore_parasitics {} {
    foreach corner {SS_aged FF} {
        read_spef -corner $corner $::spef
    }
}
restore_parasitics
puts [format "before: %d pins over the transition cap, setup %.1f ps, hold %.1f ps" \
    [sta::max_slew_violation_count] [sta::worst_slack -max] [sta::worst_slack -min]]

# Every net is routed again in detail at the end, and in the trial on run 9's
# database nets judged under 72 ps came out at up to 85 ps on their new
# routes, so the margin is 15%.
set limit [expr {0.85 * $grade(data_slew_ps)}]
set masters_before [dict create]
set status_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
    dict set status_before [$inst getName] [$inst getPlacementStatus]
}

set stuck_drivers [dict create]
for {set round 0} {$round < 4} {incr round} {
    set_max_transition $limit [current_design]
    sta::redirect_file_begin $reports/slew_round$round.txt
    report_check_types -max_slew -violators
    sta::redirect_file_end
    set_max_transition $grade(data_slew_ps) [current_design]
    set drivers [dict create]
    set file [open $reports/slew_round$round.txt]
    while {[gets $file line] >= 0} {
        if {![regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name cap]} continue
        # Clock pins are judged apart, below.
        if {$cap != $limit} continue
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {$pin eq ""} { set pin [get_pins -quiet $name] }
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set inst [get_cells -of_objects $driver]
            dict set drivers [get_full_name $inst] [get_property $inst ref_name]
        }
    }
    close $file
    set resized 0
    dict for {name master} $drivers {
        if {[string match ICG* $master] || [regexp {^(clkbuf|delaybuf|clkload)} $name]} continue
        set bigger [next_size $master]
        if {$bigger eq ""} {
            dict set stuck_drivers $name $master
            continue
        }
        replace_cell $name $bigger
        incr resized
    }
    restore_parasitics
    puts "transition round $round: [dict size $drivers] drivers over $limit ps, $resized resized,\
        [sta::max_slew_violation_count] pins over the cap"
    if {!$resized} break
}
# A clock buffer whose net exceeds the cap itself (run 9: a branch net of
# 120 um feeding nine clock buffers, 84.5 ps) takes the next size once. Clock
# buffers are left alone under the margin, since each resize moves the
# arrival of the registers below it.
sta::redirect_file_begin $reports/slew_clock.txt
report_check_types -max_slew -violators
sta::redirect_file_end
set clock_drivers [dict create]
set file [open $reports/slew_clock.txt]
while {[gets $file line] >= 0} {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name cap]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} { set pin [get_pins -quiet $name] }
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [get_cells -of_objects $driver]
        set name [get_full_name $inst]
        set master [get_property $inst ref_name]
        if {[regexp {^(clkbuf|delaybuf)} $name] && [string match BUF* $master]} {
            dict set clock_drivers $name $master
        }
    }
}
close $file
set clock_resized 0
dict for {name master} $clock_drivers {
    set bigger [next_size $master]
    if {$bigger eq ""} continue
    replace_cell $name $bigger
    incr clock_resized
}
restore_parasitics
puts "clock buffers over the cap: [dict size $clock_drivers], $clock_resized resized,\
    [sta::max_slew_violation_count] pins over the cap"

proc db_inst {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$::block findInst $candidate]
        if {$inst ne "NULL"} { return $inst }
    }
    error "no instance $name in the database"
}
set stuck {}
dict for {name master} $stuck_drivers {
    if {[[db_inst $name] getMaster] eq [[ord::get_db] findMaster $master]} { lappend stuck [list $name $master] }
}
puts "drivers with no larger size: [llength $stuck] [join $stuck {, }]"

# What the resizing leaves has one of two causes. A net whose loads lie far
# from the driver (over 30 um) is limited by its wire, and a larger driver
# does not help: a repeater at the midpoint between the driver and those
# loads' centre takes them over (run 9: nets of 100 to 160 um with 9 to 19
# loads, up to 228 ps). A gate or register at its largest size (2-input
# and-or gates end at x2) that drives a shorter net gets a buffer beside its
# output that takes over the net. A buffer at its largest size on a short
# net is left.
set_max_transition $limit [current_design]
sta::redirect_file_begin $reports/slew_left.txt
report_check_types -max_slew -violators
sta::redirect_file_end
set_max_transition $grade(data_slew_ps) [current_design]
set left [dict create]
set file [open $reports/slew_left.txt]
while {[gets $file line] >= 0} {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name cap]} continue
    if {$cap != $limit} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} { set pin [get_pins -quiet $name] }
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    dict lappend left [get_full_name $net] $pin
}
close $file
proc centre {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 1]
        incr sum_y [lindex $point 2]
    }
    list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}
proc spread {points} {
    set xs {}
    set ys {}
    foreach point $points { lappend xs [lindex $point 1]; lappend ys [lindex $point 2] }
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
set inserted {}
set repeaters 0
dict for {net_name loads} $left {
    set net [get_nets $net_name]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} continue
    set driver_inst [get_cells -of_objects $driver]
    set driver_name [get_full_name $driver_inst]
    set master [get_property $driver_inst ref_name]
    if {[string match ICG* $master] || [regexp {^(clkbuf|delaybuf|clkload)} $driver_name]} continue
    set db_driver [db_inst $driver_name]
    set box [$db_driver getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    set points {}
    foreach pin $loads {
        set box [[db_inst [get_full_name [get_cells -of_objects $pin]]] getBBox]
        lappend points [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [centre $points] cx cy
    if {abs($cx - $dx) + abs($cy - $dy) > 30000} {
        # Loads spread over more than 40 um (half perimeter) are split in two
        # along their longer side, each half with its own repeater: one
        # repeater at the midpoint of a 10-load net spread over 88 um still
        # saw 103 ps (run 10 trial).
        set groups [list $points]
        if {[llength $points] > 1 && [spread $points] > 40000} {
            set xs {}
            set ys {}
            foreach point $points { lappend xs [lindex $point 1]; lappend ys [lindex $point 2] }
            set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
            set sorted [lsort -integer -index $axis $points]
            set half [expr {[llength $sorted] / 2}]
            set groups [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]]
        }
        foreach group $groups {
            lassign [centre $group] gx gy
            set x [expr {($dx + $gx) / 2 / 1000.0}]
            set y [expr {($dy + $gy) / 2 / 1000.0}]
            set pins {}
            foreach point $group { lappend pins [lindex $point 0] }
            set index [llength $inserted]
            # Unnamed, the buffer crashed the inserter (signal 11 in makeNewInstName).
            insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
                -buffer_name slew_buffer_$index -net_name slew_net_$index
            lappend inserted slew_buffer_$index
            incr repeaters
        }
        continue
    }
    set index [llength $inserted]
    if {[next_size $master] eq "" && ![string match BUF* $master]} {
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $net \
            -buffer_name slew_buffer_$index -net_name slew_net_$index
    } else {
        continue
    }
    lappend inserted slew_buffer_$index
}
puts "buffers inserted: [llength $inserted], $repeaters of them repeaters at a long net's midpoint"
elapsed "resizing"

# ---------------------------------------------------------------------------
# Legalization of the resized cells and routing of their nets
# ---------------------------------------------------------------------------
set resized_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        # The inserter appends a number to the name that it is given, and puts
        # the buffer in the hierarchy of its loads.
        if {![string match *slew_buffer_* $name]} { error "instance $name appeared during the repair" }
        lappend resized_cells $inst
        dict set status_before $name PLACED
    } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        lappend resized_cells $inst
    }
}
puts "resized: [llength $resized_cells] cells, [llength $inserted] of them new buffers"

if {[llength $resized_cells]} {
    remove_fillers
    global_route -start_incremental
    set locations [dict create]
    foreach inst [$block getInsts] {
        dict set locations [$inst getName] [$inst getLocation]
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized_cells $inst] < 0} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement -max_displacement {27 54}
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne [dict get $status_before $name]} {
            $inst setPlacementStatus [dict get $status_before $name]
        }
        if {[$inst getLocation] ne [dict get $locations $name]} {
            if {[lsearch -exact $resized_cells $inst] < 0} { error "locked instance $name moved" }
            incr moved
        }
    }
    puts "legalized: $moved of [llength $resized_cells] resized cells moved"
    set touched [dict create]
    foreach inst $resized_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            dict set touched [$net getName] $net
        }
    }
    puts "nets with a resized or new cell: [dict size $touched]"
    global_route -end_incremental
    elapsed "incremental global route"
    # With only those nets' wires destroyed, the detailed router stopped
    # with DRT-1231 (no access point) on a register input beside a moved cell
    # whose net had kept its wire (run 10 trial on run 9's database). Every
    # net is therefore routed again in detail, on its guides: those of the
    # nets kept are the global route stage's.
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "nets routed again: $destroyed"

    set fillers {}
    foreach flavour {R L SL} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fillers ${cell}_ASAP7_75t_$flavour
        }
    }
    filler_placement $fillers
    global_connect
    check_placement
    detailed_route \
        -output_drc           $reports/slew_drc.rpt \
        -droute_end_iter      64 \
        -verbose              1
    elapsed "detailed route"
}

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------
# The routed database is written before any extraction in this session.
write_db $flow_dir/slew.odb
elapsed "save"
