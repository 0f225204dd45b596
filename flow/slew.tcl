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
# The stage repairs in up to three passes, each judged on the extracted wires of the
# routed database before it. An extraction drops the router's patches from
# the database in memory, so every extraction runs in a session of its own,
# and each pass reads the routed database afresh. A pass resizes drivers,
# adds repeaters and buffers, splits the nets of buffers at their largest
# size whose loads lie near them, legalizes the changed cells alone (a new
# buffer inside a hash fence as a member of its group), and routes
# again in detail only the changed cells' nets and the nets of the cells
# beside them, so that the wires judged stay as they were. Should the router
# stop on a pin without an access point (run 10 trial, beside a moved cell),
# that cell's nets lose their wires too and the route is started again.
# Passes 2 and 3 repair what the new routes of the pass before took over the
# cap, if any pin is still over it.
# The stage writes slew.odb and the guides of its nets (slew.guide).

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] repeaters.tcl]
set mode  [expr {[info exists env(SLEW_MODE)] ? $env(SLEW_MODE) : "stage"}]
set input [expr {[info exists env(SLEW_INPUT)] ? $env(SLEW_INPUT) : "route"}]
load_built_stage $input
set block [ord::get_db_block]
set started [clock seconds]
proc elapsed {step} {
    puts [format "%-28s %5d s" $step [expr {[clock seconds] - $::started}]]
}
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
set signal_top [lindex $grade(signal_layers) end]
set_routing_layers -signal M2-$signal_top -clock [join $grade(clock_layers) -]

# The incremental global route starts from the guides, which name the nets
# as the router left them.
if {$mode in {apply route}} {
    read_guides $flow_dir/$env(SLEW_GUIDE)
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

proc extract_to {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    foreach corner {SS_aged FF} {
        read_spef -corner $corner $spef
    }
    # Clock pins over the clock-path cap count too, which the timer's own
    # count leaves out (repeaters.tcl).
    lassign [clock_slew_report $::reports/slew_extracted_clock.txt $::grade(clock_slew_ps)] clock worst
    puts [format "extracted: %d pins over the transition cap (%d of them clock pins over the %d ps clock cap, worst %.1f ps), setup %.1f ps, hold %.1f ps" \
        [expr {[sta::max_slew_violation_count] + $clock}] $clock $::grade(clock_slew_ps) $worst \
        [sta::worst_slack -max] [sta::worst_slack -min]]
}

# One session of this script in another mode; its log is kept, and its
# summary lines are shown here.
proc session {name settings pattern} {
    set log $::flow_dir/logs/slew_$name.log
    if {[catch {exec env {*}$settings openroad -no_init -no_splash -exit [info script] > $log 2>@1}]} {
        return 0
    }
    if {$pattern ne "" && ![catch {exec grep -E $pattern $log} lines]} { puts $lines }
    return 1
}
# Every net with two or more pins must have a wire after a detailed route.
proc check_routed {} {
    set open {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { lappend open [$net getName] }
    }
    if {[llength $open]} {
        error "[llength $open] nets left without a wire: [lrange $open 0 4]"
    }
    puts "every net with two or more pins has a wire"
}
set summary {^(extracted|pass [0-9] |legalized|nets with|nets routed|cells beside|resized|no change|split)}

# The figure printed by an extraction session.
proc extracted_count {name} {
    if {[catch {exec grep -E {^extracted: [0-9]+ pins} $::flow_dir/logs/slew_$name.log} line]} {
        error "no count of pins over the cap in $::flow_dir/logs/slew_$name.log"
    }
    return [lindex $line 1]
}
# The detailed route of a later pass, with the cells that it found without an
# access point added to those whose nets are routed again.
proc route_pass {pass} {
    set unreached {}
    for {set attempt 1} {1} {incr attempt} {
        set list [open $::flow_dir/slew_unreached.txt w]
        puts $list [join $unreached \n]
        close $list
        if {[session pass${pass}_route$attempt [list SLEW_MODE=route SLEW_INPUT=slew_pass${pass}_unrouted \
                SLEW_GUIDE=slew_pass$pass.guide SLEW_OUTPUT=slew_pass$pass] {^nets routed again}]} return
        set log $::flow_dir/logs/slew_pass${pass}_route$attempt.log
        set found {}
        # The message names the pin as instance/terminal, the instance as
        # the database spells it; new buffers of the pass are not in this
        # session's database, so the route session looks the names up.
        foreach line [split [exec cat $log] \n] {
            if {![string match *DRT-1231* $line]} continue
            foreach token [split $line " "] {
                set token [string trim $token {.,;:()'"}]
                set slash [string last / $token]
                if {$slash <= 0} continue
                set name [string range $token 0 $slash-1]
                if {$name ni $unreached && $name ni $found} { lappend found $name }
            }
        }
        if {![llength $found] || $attempt == 3} {
            puts [exec tail -30 $log]
            error "detailed route of pass $pass failed: see $log"
        }
        puts "route attempt $attempt: no access point on [join $found {, }]; their nets are routed again"
        lappend unreached {*}$found
    }
}

if {$mode eq "stage"} {
    foreach name [glob -nocomplain -directory $flow_dir slew_pass*.odb slew_pass*.guide slew_pass*.spef] {
        file delete -force $name
    }
    foreach name {slew.odb slew.guide slew_after.spef} { file delete -force $flow_dir/$name }
    extract_to $flow_dir/slew_pass1.spef
    elapsed "extraction before pass 1"
    if {![session pass1 {SLEW_MODE=apply SLEW_PASS=1 SLEW_INPUT=route SLEW_GUIDE=global_route.guide
            SLEW_SPEF=slew_pass1.spef SLEW_OUTPUT=slew_pass1_unrouted} $summary]} {
        puts [exec tail -30 $flow_dir/logs/slew_pass1.log]
        error "transition repair, pass 1, failed: see $flow_dir/logs/slew_pass1.log"
    }
    elapsed "pass 1"
    if {[file exists $flow_dir/slew_pass1_unrouted.odb]} {
        route_pass 1
        elapsed "detailed route of pass 1"
    }
    if {![session extract2 {SLEW_MODE=extract SLEW_INPUT=slew_pass1 SLEW_SPEF=slew_pass2.spef} $summary]} {
        error "extraction after pass 1 failed: see $flow_dir/logs/slew_extract2.log"
    }
    elapsed "extraction after pass 1"
    # Later passes repair on the wires that the pass before routed, until
    # none is over the cap, a pass changes nothing, or after pass 3. Pass 2
    # alone left 2 pins in a trial on run 13's routed database, on a net of a
    # cell beside a changed one, whose route came out longer.
    set current slew_pass1
    set count [extracted_count extract2]
    for {set pass 2} {$pass <= 3 && $count > 0} {incr pass} {
        if {![session pass$pass [list SLEW_MODE=apply SLEW_PASS=$pass SLEW_INPUT=$current \
                SLEW_GUIDE=$current.guide SLEW_SPEF=slew_pass$pass.spef \
                SLEW_OUTPUT=slew_pass${pass}_unrouted] $summary]} {
            puts [exec tail -30 $flow_dir/logs/slew_pass$pass.log]
            error "transition repair, pass $pass, failed: see $flow_dir/logs/slew_pass$pass.log"
        }
        elapsed "pass $pass"
        if {![file exists $flow_dir/slew_pass${pass}_unrouted.odb]} break
        route_pass $pass
        elapsed "detailed route of pass $pass"
        set next [expr {$pass + 1}]
        if {![session extract$next [list SLEW_MODE=extract SLEW_INPUT=slew_pass$pass \
                SLEW_SPEF=slew_pass$next.spef] $summary]} {
            error "extraction after pass $pass failed: see $flow_dir/logs/slew_extract$next.log"
        }
        elapsed "extraction after pass $pass"
        set current slew_pass$pass
        set count [extracted_count extract$next]
    }
    file copy -force $flow_dir/$current.odb $flow_dir/slew.odb
    file copy -force $flow_dir/$current.guide $flow_dir/slew.guide
    puts "slew.odb is $current.odb: $count pins over the transition cap on its extracted wires"
    exit
}

if {$mode eq "extract"} {
    extract_to $flow_dir/$env(SLEW_SPEF)
    exit
}

if {$mode eq "route"} {
    set unreached [split [string trim [exec cat $flow_dir/slew_unreached.txt]] \n]
    set destroyed 0
    set found 0
    foreach name $unreached {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
        if {$inst eq "NULL"} {
            puts "no instance $name in the database"
            continue
        }
        incr found
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr destroyed
            }
        }
    }
    if {[llength $unreached] && !$found} { error "none of the cells without an access point is in the database" }
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
    }
    puts "nets routed again: $unrouted, $destroyed of them for cells without an access point"
    detailed_route \
        -output_drc           $reports/slew_drc.rpt \
        -droute_end_iter      64 \
        -verbose              1
    elapsed "detailed route"
    check_routed
    write_db $flow_dir/$env(SLEW_OUTPUT).odb
    elapsed "save"
    exit
}
if {$mode eq "check"} {
    check_routed
    exit
}

# ---------------------------------------------------------------------------
# Split of a wide net behind a buffer at its largest size
# ---------------------------------------------------------------------------
# insert_repeaters (repeaters.tcl) leaves a buffer at its largest size whose
# loads lie within 30 um of it. Such a net over the cap is limited by its
# own wire, which a larger driver cannot shorten (Tag Enforcer Design
# Review, L19). Its loads are split in two at the median along the longer
# side of their spread, and the half whose centre lies farther from the
# driver gets a BUFx12f, which the driver then drives in place of that
# half's wire. The buffer stays clear of the memories' keep-outs and of
# the fences that the driver stands outside, as a repeater does. Returns the
# new buffers' names, numbered from FIRST.
proc split_buffer_nets {left prefix first} {
    if {![info exists ::keepouts]} { repeater_keepouts }
    set inserted {}
    dict for {net_name pins} $left {
        set net [get_nets -quiet $net_name]
        if {$net eq ""} continue
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} continue
        set driver_inst [get_cells -of_objects $driver]
        set driver_name [get_full_name $driver_inst]
        set master [get_property $driver_inst ref_name]
        if {![string match BUF* $master] || [next_size $master] ne ""} continue
        if {[regexp {^(clkbuf|delaybuf|clkload)} $driver_name]} continue
        # A net whose pins a repeater took over is done.
        set moved 0
        foreach pin $pins {
            if {[get_full_name [get_nets -of_objects $pin]] ne [get_full_name $net]} { set moved 1 }
        }
        if {$moved} continue
        set box [[db_inst $driver_name] getBBox]
        set dx [expr {([$box xMin] + [$box xMax]) / 2}]
        set dy [expr {([$box yMin] + [$box yMax]) / 2}]
        set points {}
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set box [[db_inst [get_full_name [get_cells -of_objects $pin]]] getBBox]
            lappend points [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        if {[llength $points] < 2} continue
        set xs {}
        set ys {}
        foreach point $points { lappend xs [lindex $point 1]; lappend ys [lindex $point 2] }
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set sorted [lsort -integer -index $axis $points]
        set half [expr {[llength $sorted] / 2}]
        set far {}
        set far_distance -1
        foreach group [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]] {
            lassign [centre $group] gx gy
            set distance [expr {abs($gx - $dx) + abs($gy - $dy)}]
            if {$distance > $far_distance} {
                set far $group
                set far_distance $distance
                set far_centre [list $gx $gy]
            }
        }
        # The buffer stands at the midpoint between the driver and that
        # centre, as a repeater behind a buffer does, so that the driver's
        # wire to it and its own wire to the loads are about equal.
        lassign $far_centre gx gy
        lassign [clear_of_macros $dx $dy [expr {($dx + $gx) / 2}] [expr {($dy + $gy) / 2}] \
            [foreign_fences $dx $dy]] x y
        set load_pins {}
        set slack 1e9
        foreach point $far {
            lappend load_pins [lindex $point 0]
            set slack [expr {min($slack, [get_property [lindex $point 0] slack_max])}]
        }
        set index [expr {$first + [llength $inserted]}]
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $load_pins \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name ${prefix}_buffer_$index -net_name ${prefix}_net_$index
        puts [format "split: %s (%s), %d of %d loads to a buffer at (%.2f, %.2f) um, their centre %.1f um from the driver, their setup slack %.1f ps before" \
            $driver_name $master [llength $far] [llength $points] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
            [expr {$far_distance / 1000.0}] $slack]
        lappend inserted ${prefix}_buffer_$index
    }
    return $inserted
}

# ---------------------------------------------------------------------------
# Repeater on a route around a keep-out
# ---------------------------------------------------------------------------
# insert_repeaters (repeaters.tcl) moves a repeater whose midpoint lies in a
# keep-out along the straight line from the driver to its loads' centre,
# until it stands clear. Where the keep-out spans that line, the repeater
# lands beside the loads (behind a buffer) or the driver (behind a gate),
# and the driver still drives the whole wire. In run 20, a BUFx24 by the
# source hash fence's north-west corner drove 95 um of wire to a parser
# register below the fence's south-east corner: each of the three passes
# asked for a repeater at the midpoint, inside the fence, and each landed
# beside the loads (x = 57.6 to 59.0 um, y = 19.4 um), so the input of the
# last of them, at the end of the BUFx24's wire, read 101.9 ps at the final
# stage. A wire from the driver to
# its loads runs along one of the two L-shaped routes between them, or
# near the straight line. Such a net's repeater therefore stands at the
# clear point of the three, sampled every micrometre, whose distance from
# the driver (Manhattan) is nearest the midpoint's: on towards the loads
# behind a buffer and back towards a gate, as in insert_repeaters, and no
# farther than 20 um from a gate. Nets whose loads are spread over more
# than 40 um, or lie within 30 um, are left to insert_repeaters. The nets
# served are taken out of the dict named LEFT_NAME; returns the new
# buffers' names.
proc route_point {dx dy gx gy first s} {
    # The point at Manhattan distance S from (DX, DY) on the route that runs
    # first along FIRST (x, y or line) to (GX, GY).
    set lx [expr {abs($gx - $dx)}]
    set ly [expr {abs($gy - $dy)}]
    set sx [expr {$gx >= $dx ? 1 : -1}]
    set sy [expr {$gy >= $dy ? 1 : -1}]
    switch $first {
        x {
            if {$s <= $lx} { return [list [expr {$dx + $sx * $s}] $dy] }
            return [list $gx [expr {$dy + $sy * ($s - $lx)}]]
        }
        y {
            if {$s <= $ly} { return [list $dx [expr {$dy + $sy * $s}]] }
            return [list [expr {$dx + $sx * ($s - $ly)}] $gy]
        }
        line {
            set f [expr {double($s) / max(1, $lx + $ly)}]
            return [list [expr {round($dx + $f * ($gx - $dx))}] [expr {round($dy + $f * ($gy - $dy))}]]
        }
    }
}
proc repeaters_on_route {left_name prefix} {
    upvar $left_name left
    if {![info exists ::keepouts]} { repeater_keepouts }
    set inserted {}
    dict for {net_name loads} $left {
        set net [get_nets -quiet $net_name]
        if {$net eq ""} continue
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} continue
        set driver_inst [get_cells -of_objects $driver]
        set driver_name [get_full_name $driver_inst]
        set master [get_property $driver_inst ref_name]
        if {[string match ICG* $master] || [regexp {^(clkbuf|delaybuf|clkload)} $driver_name]} continue
        set box [[db_inst $driver_name] getBBox]
        set dx [expr {([$box xMin] + [$box xMax]) / 2}]
        set dy [expr {([$box yMin] + [$box yMax]) / 2}]
        set points {}
        foreach pin $loads {
            set box [[db_inst [get_full_name [get_cells -of_objects $pin]]] getBBox]
            lappend points [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        lassign [centre $points] gx gy
        set distance [expr {abs($gx - $dx) + abs($gy - $dy)}]
        if {$distance <= 30000} continue
        if {[llength $points] > 1 && [spread $points] > 40000} continue
        set buffer [string match BUF* $master]
        set target [expr {$distance / 2}]
        if {!$buffer && $target > 20000} { set target 20000 }
        set fences [foreign_fences $dx $dy]
        lassign [route_point $dx $dy $gx $gy line $target] mx my
        if {![in_keepout $mx $my $fences]} continue
        set best {}
        foreach first {x y line} {
            for {set s $target} {$s >= 0 && $s <= $distance} {incr s [expr {$buffer ? 1000 : -1000}]} {
                lassign [route_point $dx $dy $gx $gy $first $s] px py
                if {[in_keepout $px $py $fences]} continue
                if {![llength $best] || abs($s - $target) < [lindex $best 0]} {
                    set best [list [expr {abs($s - $target)}] $px $py $first $s]
                }
                break
            }
        }
        if {![llength $best]} continue
        lassign $best - x y first s
        set pins {}
        foreach point $points { lappend pins [lindex $point 0] }
        set name ${prefix}_buffer_route[llength $inserted]
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name $name -net_name ${prefix}_net_route[llength $inserted]
        puts [format "repeater on the route: %s (%s), midpoint (%.2f, %.2f) um in a keep-out, repeater at (%.2f, %.2f) um, %.1f of %.1f um along the %s route" \
            $driver_name $master [expr {$mx / 1000.0}] [expr {$my / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
            [expr {$s / 1000.0}] [expr {$distance / 1000.0}] [dict get {x x-first y y-first line straight} $first]]
        lappend inserted $name
        dict unset left $net_name
    }
    return $inserted
}

# ---------------------------------------------------------------------------
# Mode apply: one pass of repair on the extracted wires
# ---------------------------------------------------------------------------
set pass $env(SLEW_PASS)
set spef $flow_dir/$env(SLEW_SPEF)
# ---------------------------------------------------------------------------
# Resizing on the extracted wires
# ---------------------------------------------------------------------------
proc restore_parasitics {} {
    foreach corner {SS_aged FF} {
        read_spef -corner $corner $::spef
    }
}
restore_parasitics
# The incremental global route opens before the first edit, so that every
# net that an edit creates or changes is routed again. Opened after the edits
# (run 13), it missed ten nets from a gate to the buffer inserted beside it,
# which legalization did not move: they had no guide, the detailed router
# left them open, and the sign-off's parasitics and lvs checks failed on them.
global_route -start_incremental
puts [format "pass $pass before: %d pins over the transition cap, setup %.1f ps, hold %.1f ps" \
    [sta::max_slew_violation_count] [sta::worst_slack -max] [sta::worst_slack -min]]

# Only the changed cells' nets and their neighbours' are routed again, and
# the other wires are the ones judged, so the margin is 10%.
set limit [expr {0.9 * $grade(data_slew_ps)}]
set masters_before [dict create]
set status_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
    dict set status_before [$inst getName] [$inst getPlacementStatus]
}

set stuck_drivers [dict create]
for {set round 0} {$round < 4} {incr round} {
    set_max_transition $limit [current_design]
    sta::redirect_file_begin $reports/slew${pass}_round$round.txt
    report_check_types -max_slew -violators
    sta::redirect_file_end
    set_max_transition $grade(data_slew_ps) [current_design]
    # Clock pins are judged apart, below.
    set drivers [drivers_over $reports/slew${pass}_round$round.txt "" $limit]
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
    puts "pass $pass transition round $round: [dict size $drivers] drivers over $limit ps, $resized resized,\
        [sta::max_slew_violation_count] pins over the cap"
    if {!$resized} break
}
# A clock driver (tree buffer or clock gate) with a pin of its net over 90%
# of the clock-path cap (run 9: a branch net of 120 um feeding nine clock
# buffers, 84.5 ps) takes the next size once. The timer's own report leaves
# the clock-path cap out, so clock_slew_report (repeaters.tcl) lists the
# pins. Each resize moves the arrival of the registers below it, which the
# timing repair on the routed database then follows.
set clock_target [expr {0.9 * $grade(clock_slew_ps)}]
lassign [clock_slew_report $reports/slew${pass}_clock.txt $clock_target] clock_over clock_worst
set clock_drivers [drivers_over $reports/slew${pass}_clock.txt clock_driver]
set clock_resized [upsize_clock_drivers $clock_drivers]
restore_parasitics
lassign [clock_slew_report $reports/slew${pass}_clock_after.txt $grade(clock_slew_ps)] clock_left clock_left_worst
puts [format "pass %d clock pins over %.1f ps: %d (worst %.1f ps), %d drivers, %d resized; %d pins over the %d ps clock cap after (worst %.1f ps), %d pins over the cap" \
    $pass $clock_target $clock_over $clock_worst [dict size $clock_drivers] $clock_resized \
    $clock_left $grade(clock_slew_ps) $clock_left_worst [sta::max_slew_violation_count]]

set stuck {}
dict for {name master} $stuck_drivers {
    if {[[db_inst $name] getMaster] eq [[ord::get_db] findMaster $master]} { lappend stuck [list $name $master] }
}
puts "pass $pass drivers with no larger size: [llength $stuck] [join $stuck {, }]"

# What the resizing leaves gets repeaters or a buffer (repeaters.tcl).
set_max_transition $limit [current_design]
sta::redirect_file_begin $reports/slew${pass}_left.txt
report_check_types -max_slew -violators
sta::redirect_file_end
set_max_transition $grade(data_slew_ps) [current_design]
set left [nets_over $reports/slew${pass}_left.txt $limit]
set on_route [repeaters_on_route left slew$pass]
lassign [insert_repeaters $left slew$pass BUFx6f_ASAP7_75t_L] inserted repeaters
lappend inserted {*}$on_route
puts "pass $pass buffers inserted: [llength $inserted], $repeaters of them repeaters at a long net's midpoint,\
    [llength $on_route] on a route around a keep-out"
set split [split_buffer_nets $left slew$pass [llength $inserted]]
lappend inserted {*}$split
puts "pass $pass nets of a buffer at its largest size split: [llength $split]"
elapsed "resizing"

# ---------------------------------------------------------------------------
# Legalization of the changed cells and routing of their nets
# ---------------------------------------------------------------------------
# The hash fences are exclusive regions. A new buffer whose driver and loads
# all belong to one fence's group joins that group, so that legalization
# keeps it inside the fence beside them, where it was asked for; one outside
# every group would be moved to the nearest free site outside the fence.
proc fence_group_of {inst} {
    set groups {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set member [$other getInst]
            if {$member eq $inst} continue
            set group [$member getGroup]
            lappend groups [expr {$group eq "NULL" ? "" : [$group getName]}]
        }
        if {[llength [$net getBTerms]]} { lappend groups "" }
    }
    set groups [lsort -unique $groups]
    if {[llength $groups] == 1 && [lindex $groups 0] ne ""} { return [lindex $groups 0] }
    return ""
}
set resized_cells {}
set joined 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        # The inserter appends a number to the name that it is given, and puts
        # the buffer in the hierarchy of its loads.
        if {![string match *slew${pass}_buffer_* $name]} { error "instance $name appeared during the repair" }
        set group [fence_group_of $inst]
        if {$group ne ""} {
            [$block findGroup $group] addInst $inst
            incr joined
        }
        lappend resized_cells $inst
        dict set status_before $name PLACED
    } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        lappend resized_cells $inst
    }
}
puts "resized: [llength $resized_cells] cells, [llength $inserted] of them new buffers, $joined of those in a fence's group"

if {![llength $resized_cells]} {
    # Nothing to repair: the routed database passes through unchanged.
    # Nothing to repair: pass 1 passes the routed database through; a later
    # pass writes nothing, and the stage keeps the database before it.
    puts "no change in pass $pass"
    if {$pass == 1} {
        file copy -force $flow_dir/$env(SLEW_GUIDE) $flow_dir/slew_pass1.guide
        write_db $flow_dir/slew_pass1.odb
    }
    exit
}

remove_fillers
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
puts "legalized: $moved of [llength $resized_cells] changed cells moved"
set touched [dict create]
foreach inst $resized_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
puts "nets with a changed cell: [dict size $touched]"
global_route -end_incremental
write_guides $flow_dir/slew_pass$pass.guide
elapsed "incremental global route"

proc destroy_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    odb::dbWire_destroy $wire
    return 1
}
set destroyed 0
# The changed cells' nets, and those of every cell within 1 um sideways
# and one row up or down of a changed cell (its new place and its old),
# whose pin access the change can alter.
set rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] $inst
}
set row_height 270
set near [dict create]
foreach inst $resized_cells {
    set box [$inst getBBox]
    set old [dict get $locations [$inst getName]]
    foreach {x0 y0 x1 y1} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [lindex $old 0] [lindex $old 1] [expr {[lindex $old 0] + [$box getDX]}] [expr {[lindex $old 1] + [$box getDY]}]] {
        for {set y [expr {$y0 - $row_height}]} {$y <= $y0 + $row_height} {incr y $row_height} {
            if {![dict exists $rows $y]} continue
            foreach other [dict get $rows $y] {
                set other_box [$other getBBox]
                if {[$other_box xMax] < $x0 - 1000 || [$other_box xMin] > $x1 + 1000} continue
                dict set near [$other getName] $other
            }
        }
    }
}
foreach inst [dict values $near] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched { incr destroyed [destroy_wire $net] }
puts "cells beside a changed cell: [dict size $near]"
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

# The detailed route runs in a session of its own, which can start again.
write_db $flow_dir/$env(SLEW_OUTPUT).odb
elapsed "save"
