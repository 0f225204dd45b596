# ---------------------------------------------------------------------------
# global_route.tcl : electrical repair, global route and repair on its estimates
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] repeaters.tcl]
# The stage runs in four sessions (GROUTE_STEP 1 to 4), each from the
# database the one before saved, because repair_timing, and any resizing
# after a new global route, stopped with EST-0104 (inconsistent parasitics
# state) when run again in the session that had made the earlier changes.
set step [expr {[info exists env(GROUTE_STEP)] ? $env(GROUTE_STEP) : 1}]
load_built_stage [dict get {1 cts 2 global_route_upsized 3 global_route_retimed 4 global_route_buffered 5 global_route_repaired} $step]
set block [ord::get_db_block]
set started [clock seconds]
proc elapsed {step} {
    puts [format "%-28s %5d s" $step [expr {[clock seconds] - $::started}]]
}

# Global routes keep signals on M2 to M7, and the router reaches M1 for pin
# access. Clock nets above the leaf buffers take M6 and M7, leaf nets the
# signal layers.
set signal_top [lindex $grade(signal_layers) end]
set_routing_layers -signal M2-$signal_top -clock [join $grade(clock_layers) -]
set_wire_rc -clock -layer [lindex $grade(clock_layers) 0]

# ---------------------------------------------------------------------------
# Electrical repair and global route
# ---------------------------------------------------------------------------
# Slew and capacitance are repaired on placement estimates, ahead of global
# routing. Run inside an incremental global route, repair_design sat at its
# first iteration for 28 minutes with 70,500 nets left.
# M2 carries most of the pin access under the dense M1 pins, so it keeps
# the largest reserve.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$signal_top 0.20
# ALLOW_CONGESTION=1 lets a trial layout go on to detailed routing with the
# overflow that remains after 15 rounds, so that its later stages can run.
if {[info exists env(ALLOW_CONGESTION)] && $env(ALLOW_CONGESTION)} {
    set congestion {-congestion_iterations 15 -allow_congestion}
} else {
    set congestion {-congestion_iterations 100}
}
if {$step == 1} {
    estimate_parasitics -placement
    repair_design -slew_margin 10 -cap_margin 10
    detailed_placement -max_displacement {27 54}
    elapsed "repair_design"
    global_route {*}$congestion -verbose \
        -congestion_report_file $reports/route_congestion.rpt
    estimate_parasitics -global_routing
    report_stage global_route
    elapsed "global route"
}

# ---------------------------------------------------------------------------
# Transition repair by upsizing
# ---------------------------------------------------------------------------
# On global-route parasitics, after the timing repair, each driver of a pin
# over its target takes the next drive strength of its own kind and flavour.
# Buffering at this point, even on global-route parasitics, undid the timing
# repair (run 8 trials: -434.5 ps after 2,656 buffers), and the nets that
# exceed the cap once routed are mostly short nets with weak drivers whose
# routes detour (run 7: 446 of 498 nets had a fanout under 4). Drivers beside
# and between the memories (within 15 um of one) are held to a lower target
# than those in open rows (below).
set memory_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend memory_boxes [list [expr {[$box xMin] - 15000}] [expr {[$box yMin] - 2160}] \
                               [expr {[$box xMax] + 15000}] [expr {[$box yMax] + 2160}]]
}
proc beside_memory {inst} {
    set cell [$inst getBBox]
    lassign [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]] x0 y0 x1 y1
    foreach box $::memory_boxes {
        lassign $box left bottom right top
        if {$x1 >= $left && $x0 <= $right && $y1 >= $bottom && $y0 <= $top} { return 1 }
    }
    return 0
}

# The targets follow the ratio of the extracted transition to the global
# route's estimate, driver by driver, on trial 16b's final global route
# (drivers over 40 ps on the estimate): in open rows a median of 0.96, 1.18
# at the 99th percentile and 1.35 at most; beside and between the memories,
# where the channels' wires run at close spacing and their coupling
# capacitance doubled a 45 um net's (7.9 to 16.3 fF), a median of 1.00, 1.39
# at the 99th percentile and 2.13 at most. 58 of the 73 drivers that the
# extraction found over the cap stood there, 16 of them under the 62 ps
# target of release 1.1's flow.
set open_target    [expr {$grade(data_slew_ps) / 1.2}]
set channel_target [expr {$grade(data_slew_ps) / 1.4}]
proc over_target {inst slew} {
    expr {$slew > $::open_target || [beside_memory [sta::sta_to_db_inst $inst]]}
}
proc upsize_for_transition {rounds} {
    global reports open_target channel_target
    set limit [format %.1f $open_target]
    set channel_limit [format %.1f $channel_target]
    for {set round 0} {$round < $rounds} {incr round} {
        set_max_transition $channel_limit [current_design]
        sta::redirect_file_begin $reports/transition_round$round.txt
        report_check_types -max_slew -violators
        sta::redirect_file_end
        set_max_transition $::grade(data_slew_ps) [current_design]
        set drivers [drivers_over $reports/transition_round$round.txt over_target]
        set resized 0
        set stuck 0
        dict for {name master} $drivers {
            set bigger [next_size $master]
            if {[string match ICG* $master] || [regexp {^(clkbuf|delaybuf|clkload)} $name]} continue
            if {$bigger ne ""} {
                replace_cell $name $bigger
                incr resized
            } else {
                incr stuck
            }
        }
        estimate_parasitics -global_routing
        puts "transition round $round: [dict size $drivers] drivers over $limit ps ($channel_limit ps beside the memories), $resized upsized, $stuck without a larger size"
        if {!$resized} break
    }
}

# What upsizing leaves over the target gets repeaters or a buffer ahead of
# the last timing repair, which then sees them (repeaters.tcl). In trial 16b
# the global route ended with 71 pins over the cap, mostly on long nets whose
# driver is a buffer at its largest size (BUFx24 over 113 um with 10 loads,
# 209.7 ps), and 57 of them were still over the cap on the extracted wires.
# A buffer beside a buffer at its largest size is not put in (design review
# L13): such a net gets repeaters only where its loads lie far.
proc repeaters_for_transition {prefix {open ""} {channel ""} {min_slack ""}} {
    global reports open_target channel_target
    if {$open eq ""} { set open $open_target }
    if {$channel eq ""} { set channel $channel_target }
    set limit [format %.1f $open]
    set channel_limit [format %.1f $channel]
    set saved [list $open_target $channel_target]
    lassign [list $open $channel] open_target channel_target
    set_max_transition $channel_limit [current_design]
    sta::redirect_file_begin $reports/transition_left.txt
    report_check_types -max_slew -violators
    sta::redirect_file_end
    set_max_transition $::grade(data_slew_ps) [current_design]
    set left [nets_over $reports/transition_left.txt $channel_limit over_target]
    lassign $saved open_target channel_target
    # Without a timing repair after them, repeaters are kept off nets whose
    # driver has less than MIN_SLACK of setup slack; those wait for the repair
    # after routing, which the threshold swaps follow.
    set critical 0
    if {$min_slack ne ""} {
        dict for {net_name loads} $left {
            set driver [lindex [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"] 0]
            if {$driver eq ""} continue
            set slack [get_property $driver slack_max]
            if {$slack ne "" && $slack < $min_slack} {
                set left [dict remove $left $net_name]
                incr critical
            }
        }
        puts "transition repeaters: $critical nets left to the repair after routing, their drivers under $min_slack ps of slack"
    }
    if {![dict size $left]} {
        puts "transition repeaters: no net over $limit ps ($channel_limit ps beside the memories)"
        return 0
    }
    # On global-route parasitics the inserter stopped with EST-0104 at its
    # first buffer with load pins and a location; the next step routes again.
    estimate_parasitics -placement
    lassign [insert_repeaters $left $prefix BUFx4_ASAP7_75t_L] inserted repeaters
    puts "transition repeaters: [dict size $left] nets over $limit ps ($channel_limit ps beside the memories), [llength $inserted] buffers, $repeaters of them repeaters at a long net's midpoint"
    return [llength $inserted]
}

# A clock driver (tree buffer or clock gate) with a pin of its net over 90%
# of the clock-path cap takes the next size once, ahead of the last timing
# repair (trial 16b: a 121 um branch net with nine leaf buffers, 92.7 ps at
# global route and 83.0 ps extracted). The timer's own report leaves the
# clock-path cap out, so clock_slew_report (repeaters.tcl) lists the pins.
proc upsize_clock_buffers {} {
    global reports grade
    set target [expr {0.9 * $grade(clock_slew_ps)}]
    lassign [clock_slew_report $reports/transition_clock.txt $target] over worst
    set drivers [drivers_over $reports/transition_clock.txt clock_driver]
    set resized [upsize_clock_drivers $drivers]
    estimate_parasitics -global_routing
    puts [format "transition clock drivers: %d pins over %.1f ps (worst %.1f ps), %d drivers, %d upsized" \
        $over $target $worst [dict size $drivers] $resized]
}

# ---------------------------------------------------------------------------
# Timing repair on global routes
# ---------------------------------------------------------------------------
# SETUP_REPAIR=0 leaves setup alone on trial layouts, as in the tree stage,
# and ROUTE_REPAIR=0 skips this step, whose incremental reroutes are slow
# on a congested trial layout.
# Repair runs on the global-route parasitics outside an incremental route:
# inside one, this release stopped at its first setup move with GRT-0228
# (an edge usage of 65535 on M6). The moved cells are legalized and the
# whole design is routed again, which takes under three minutes when the
# layout has no overflow.
proc next_step {step database} {
    global flow_dir
    write_db $flow_dir/$database.odb
    set log $flow_dir/logs/global_route_step$step.log
    if {[catch {exec env GROUTE_STEP=$step openroad -no_init -no_splash -exit [info script] > $log 2>@1}]} {
        puts [exec tail -30 $log]
        error "global route step $step failed: see $log"
    }
    puts [exec grep -E "^(stage|setup WNS|hold WNS|cells|utilization|transition|global route after|clock nets above)" $log]
    exit
}

set repair [expr {![info exists env(ROUTE_REPAIR)] || $env(ROUTE_REPAIR)}]
if {!$repair && $step == 1} {
    report_worst_paths global_route 20
    next_step 5 global_route_repaired
}
if {$repair && $step == 1} {
    if {![info exists env(SETUP_REPAIR)] || $env(SETUP_REPAIR)} {
        repair_timing -setup -max_utilization 80
    }
    # Routing took FF hold from +2.5 ps at this stage to -5.4 ps on the
    # extracted wires (run 7), so the margin covers that loss.
    repair_timing -hold -hold_margin 10 -max_utilization 80
    elapsed "timing repair"
    upsize_for_transition 3
    detailed_placement -max_displacement {27 54}
    elapsed "transition repair"
    next_step 2 global_route_upsized
}

# The larger drivers load the stages ahead of them and speed up short paths
# (run 7 database: TNS -110 to -790 ps, FF hold +2.5 to -15.5 ps without a
# second repair), so setup and hold are repaired again without undoing the
# upsizing.
if {$step == 2} {
    global_route {*}$congestion
    estimate_parasitics -global_routing
    report_stage global_route_upsized
    repair_timing -setup -max_utilization 80 -skip_buffer_removal -skip_size_down
    repair_timing -hold -hold_margin 10 -max_utilization 80
    detailed_placement -max_displacement {27 54}
    check_placement
    elapsed "repair after upsizing"
    next_step 3 global_route_retimed
}

# The second repair and the new routes leave a few hundred pins over the cap
# (289 in run 8). Their drivers are upsized in up to four rounds, clock
# buffers over the cap take the next size, and what is still over its target
# gets repeaters or a buffer (trial 17a: 1,368 drivers over their targets,
# 258 buffers, 198 of them repeaters). The next step repairs timing with them.
if {$step == 3} {
    global_route {*}$congestion
    estimate_parasitics -global_routing
    report_stage global_route_retimed
    # Without a repair_timing call ahead of it in the session, the first
    # resize after a new global route stopped with EST-0104.
    repair_timing -setup -setup_margin 5 -max_utilization 80 -skip_buffer_removal -skip_size_down
    upsize_for_transition 4
    upsize_clock_buffers
    repeaters_for_transition transition
    detailed_placement -max_displacement {27 54}
    check_placement
    elapsed "transition repair"
    next_step 4 global_route_buffered
}

# The buffers of the last step sit on some critical nets (run 8: setup +5.2
# to -63.1 ps), so setup and hold are repaired once more before the final
# global route. The repair's own buffers and resizes leave some drivers over
# their target, which take larger sizes in two rounds, and clock buffers over
# the cap take the next size (trial 17d ended the stage with 8 pins over the
# cap on one branch net of the egress header clock). A net still over the cap
# itself then gets repeaters or a buffer, with no timing repair after them,
# unless its driver has less than 20 ps of setup slack (trial 17e: such a
# repeater, on a binding memory's address input across the memory row, made
# the stage's worst path, -16.0 ps). Looping this step until no net was over its target did not converge
# (trial 17b: three rounds left setup at -27.0 ps and 34 pins over the cap,
# against -7.5 ps and 15 pins after one).
if {$step == 4} {
    global_route {*}$congestion
    estimate_parasitics -global_routing
    report_stage global_route_buffered
    repair_timing -setup -max_utilization 80 -skip_buffer_removal -skip_size_down
    repair_timing -hold -hold_margin 10 -max_utilization 80
    upsize_for_transition 2
    upsize_clock_buffers
    repeaters_for_transition transition_final $grade(data_slew_ps) $grade(data_slew_ps) 20
    detailed_placement -max_displacement {27 54}
    check_placement
    elapsed "repair after buffering"
    grt::clear_route_guides
    global_route {*}$congestion -verbose \
        -congestion_report_file $reports/route_congestion_repaired.rpt
    estimate_parasitics -global_routing
    report_stage global_route_repaired
    sta::redirect_file_begin $reports/global_route_electrical.txt
    report_check_types -max_slew -max_capacitance -violators
    sta::redirect_file_end
    puts "global route after repair: [sta::max_slew_violation_count] pins over the transition cap"
    elapsed "global route after repair"
    report_worst_paths global_route 20
    next_step 5 global_route_repaired
}

# ---------------------------------------------------------------------------
# Clock nets above the leaf buffers on M6 and M7
# ---------------------------------------------------------------------------
# The router plans each net in two dimensions over the capacity of all its
# layers and assigns layers afterwards. Where a power strap pair leaves an
# M6 row or an M7 column without a free track, the plan of a clock net
# above the leaf buffers still runs there, and the layer assignment then
# puts that stretch on M4 or M5 (release run: 70 stretches over 4 um;
# routed alone, 58 of the 298 nets still had such guides). These nets are
# therefore routed once more, alone, with M6 and M7 as the only layers, so
# that the plan itself sees only their capacity. The other nets keep their
# routes, and the guides of both are written together. The tree's balancing
# loads include CKINVDC inverters: a net that drives only those and buffers
# lies above the leaf buffers too (run 9 missed nine such nets).
if {$step == 5} {
    set clock_range [join $grade(clock_layers) -]
    set_routing_layers -signal $clock_range -clock $clock_range
    set_global_routing_layer_adjustment $clock_range 0.20
    set trunk 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set loads 0
        set others 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            if {![regexp {^(BUF|HB[0-9]|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} { incr others }
        }
        if {!$loads || $others} continue
        grt::add_net_to_route $net
        incr trunk
    }
    puts "clock nets above the leaf buffers: $trunk, routed again on $clock_range"
    # A pin under a strap crossing can leave a net no free edge on these
    # layers; the detailed router then reaches it from the layers below.
    global_route -congestion_iterations 100 -allow_congestion -verbose \
        -congestion_report_file $reports/route_congestion_clock.rpt
    elapsed "clock nets on $clock_range"
}

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------
write_db $flow_dir/global_route.odb
write_guides $flow_dir/global_route.guide
elapsed "save"
