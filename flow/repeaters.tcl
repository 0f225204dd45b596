# ---------------------------------------------------------------------------
# repeaters.tcl : repeaters on long nets, buffers behind gates at their largest
# size
# ---------------------------------------------------------------------------
# Shared by the global route stage, on its estimates, and the transition
# repair after routing, on extracted wires. What resizing leaves over the
# transition cap has one of two causes. A net whose loads lie far from the
# driver (over 30 um) is limited by its wire, and a larger driver does not
# help: a repeater at the midpoint between the driver and those loads' centre
# takes them over (run 9: nets of 100 to 160 um with 9 to 19 loads, up to
# 228 ps), or 20 um from a driver that is not a buffer. A gate or register at
# its largest size (2-input and-or gates end at x2) that drives a shorter net
# gets a buffer beside its output that takes over the net. A buffer at its
# largest size on a short net is left.

proc db_inst {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$::block findInst $candidate]
        if {$inst ne "NULL"} { return $inst }
    }
    error "no instance $name in the database"
}

# The nets whose input pins a report of 'report_check_types -max_slew
# -violators', made at LIMIT, lists over LIMIT: a dict from each net's name
# to those pins. A pin whose driver KEEP rejects is left out.
proc nets_over {report limit {keep ""}} {
    set left [dict create]
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name cap slew]} continue
        if {$cap != $limit} continue
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {$pin eq ""} { set pin [get_pins -quiet $name] }
        if {$pin eq "" || [get_property $pin direction] ne "input"} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        if {$keep ne ""} {
            set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
            if {$driver eq "" || ![{*}$keep [get_cells -of_objects $driver] $slew]} continue
        }
        dict lappend left [get_full_name $net] $pin
    }
    close $file
    return $left
}

# The drivers of the nets whose pins a 'report_check_types -max_slew
# -violators' report lists, as a dict from instance name to master. KEEP, if
# given, is called with the driver instance and the pin's transition and
# rejects a driver by returning 0. With LIMIT, only pins reported against that
# limit count (clock pins have a limit of their own).
proc drivers_over {report {keep ""} {limit ""}} {
    set drivers [dict create]
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name cap slew]} continue
        if {$limit ne "" && $cap != $limit} continue
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {$pin eq ""} { set pin [get_pins -quiet $name] }
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set inst [get_cells -of_objects $driver]
            if {$keep ne "" && ![{*}$keep $inst $slew]} continue
            dict set drivers [get_full_name $inst] [get_property $inst ref_name]
        }
    }
    close $file
    return $drivers
}

# A buffer of the clock tree (its name from the tree builder, a BUF master).
proc clock_buffer {inst slew} {
    expr {[regexp {^(clkbuf|delaybuf)} [get_full_name $inst]] && [string match BUF* [get_property $inst ref_name]]}
}
# A buffer of the clock tree or a clock gate, which drives a gated branch.
proc clock_driver {inst slew} {
    expr {[clock_buffer $inst $slew] || [string match ICG* [get_property $inst ref_name]]}
}

# The constraints cap the transition on clock paths lower than elsewhere
# (set_max_transition -clock_path), but the installed timer leaves that cap
# out of 'report_check_types -max_slew' and judges a clock pin against the
# design's cap alone. This writes every pin that a clock reaches (port
# buffer, tree buffers, clock gates, register and memory clock pins) whose
# worst transition over the loaded corners exceeds LIMIT into FILE, in that
# report's lines (pin, limit, transition, slack), so that drivers_over reads
# it; returns the count and the worst transition.
proc clock_slew_report {file limit} {
    set out [open $file w]
    set count 0
    set worst 0.0
    foreach pin [get_pins -hierarchical *] {
        if {![llength [get_property $pin clocks]]} continue
        set slew [get_property $pin slew_max]
        set worst [expr {max($worst, $slew)}]
        if {$slew <= $limit} continue
        puts $out [format "%s %.2f %.2f %.2f (VIOLATED)" [get_full_name $pin] $limit $slew [expr {$limit - $slew}]]
        incr count
    }
    close $out
    return [list $count $worst]
}

# Each clock buffer of DRIVERS takes the next size once; returns the count.
proc upsize_clock_drivers {drivers} {
    set resized 0
    dict for {name master} $drivers {
        set bigger [next_size $master]
        if {$bigger eq ""} continue
        replace_cell $name $bigger
        incr resized
    }
    return $resized
}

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
# Rows stop 3.24 um east and west of every macro and 2.16 um north and south
# of it (Tag Enforcer Design Plan, section 7). A repeater asked for there is
# moved by legalization to the nearest free row, which for a net across a
# row of macros is the far side. In run 13 the three gates left over the cap
# (AO221x2, OA22x2) stand in the channels beside the binding, policy and
# template memories, and their repeaters landed 35 to 42 um away, past the
# memories; with the 20 um rule on run 13's routed database, one of them
# landed at the same place. A repeater that would stand in a keep-out is
# moved along its line, one site at a time, until it stands clear of every
# keep-out: back towards a driver that is a gate, which cannot drive the way
# across a memory, and on towards the loads behind a buffer, which drives the
# way across while the repeater drives the loads. Moved back towards a
# buffer, the repeaters of trial 17d's global route stood at the near edge
# of the memory with the crossing still ahead of them, and 6 of the 33 pins
# left over the cap at the end of that stage were on their nets.
#
# The hash fences are exclusive regions, and a repeater joins no fence group,
# so one asked for inside a fence that its driver stands outside is moved by
# legalization to the nearest free site outside it. In run 16 the rows
# between the source fence and the memory row above it were full, and the
# repeater of an AO21x2 at the fence's top edge, asked for 18 um along a
# net that runs along that edge, landed 36 um away past the fence's west
# side, next to the loads: the gate drove the whole net (10.2 fF) at 89 ps,
# and its repeater's input read 91 ps after the third pass. Such a fence is
# a keep-out of that net's repeater like a memory's.
proc repeater_keepouts {} {
    global repeater_width repeater_height keepouts fences
    set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    set repeater_width  [$repeater_master getWidth]
    set repeater_height [$repeater_master getHeight]
    set keepouts {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - 3240}] [expr {[$box yMin] - 2160}] \
            [expr {[$box xMax] + 3240}] [expr {[$box yMax] + 2160}]]
    }
    set fences {}
    foreach region [$::block getRegions] {
        foreach box [$region getBoundaries] {
            lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
# The fences that a repeater of a driver at (X, Y) must keep out of: every
# fence that the driver stands outside.
proc foreign_fences {x y} {
    set foreign {}
    foreach box $::fences {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} continue
        lappend foreign $box
    }
    return $foreign
}
proc in_keepout {x y {fences {}}} {
    foreach box [concat $::keepouts $fences] {
        lassign $box x0 y0 x1 y1
        if {$x < $x1 && $x + $::repeater_width > $x0 && $y < $y1 && $y + $::repeater_height > $y0} { return 1 }
    }
    return 0
}
proc clear_of_macros {tx ty x y {fences {}}} {
    set steps [expr {max(1, int(max(abs($x - $tx), abs($y - $ty)) / 54))}]
    for {set step 0} {$step <= $steps} {incr step} {
        set px [expr {round($x + ($tx - $x) * double($step) / $steps)}]
        set py [expr {round($y + ($ty - $y) * double($step) / $steps)}]
        if {![in_keepout $px $py $fences]} {
            if {$step} {
                puts [format "repeater moved from (%.2f, %.2f) to (%.2f, %.2f) um, clear of the memories and fences" \
                    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$px / 1000.0}] [expr {$py / 1000.0}]]
            }
            return [list $px $py]
        }
    }
    puts [format "repeater at (%.2f, %.2f) um, the end of its line" \
        [expr {$tx / 1000.0}] [expr {$ty / 1000.0}]]
    return [list $tx $ty]
}
# Repeaters for the nets of LEFT (a dict from net name to its load pins over
# the cap), named PREFIX_buffer_N on nets PREFIX_net_N; a gate at its largest
# size on a shorter net gets NEAR_CELL beside it. Returns the new buffers'
# names and the count of repeaters among them.
proc insert_repeaters {left prefix near_cell} {
    if {![info exists ::keepouts]} { repeater_keepouts }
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
                # The repeater stands at the midpoint, but no farther than 20 um
                # from a driver that is not a buffer: a gate at its largest size
                # (x2) cannot drive half of a long net and the repeater's input.
                # In run 13 three such gates (AO221x2, OA22x2) drove 35 to 41 um
                # (8 to 11 fF) and the repeater's 2 fF at 79 to 89 ps; their
                # slope, about 5 ps a fF over some 25 ps, puts 20 um near 60 ps.
                set fraction 0.5
                set distance [expr {abs($gx - $dx) + abs($gy - $dy)}]
                if {![string match BUF* $master] && $distance * $fraction > 20000} {
                    set fraction [expr {20000.0 / $distance}]
                }
                set toward [expr {[string match BUF* $master] ? [list $gx $gy] : [list $dx $dy]}]
                lassign [clear_of_macros {*}$toward [expr {$dx + $fraction * ($gx - $dx)}] \
                    [expr {$dy + $fraction * ($gy - $dy)}] [foreign_fences $dx $dy]] x y
                set x [expr {$x / 1000.0}]
                set y [expr {$y / 1000.0}]
                set pins {}
                foreach point $group { lappend pins [lindex $point 0] }
                set index [llength $inserted]
                # Unnamed, the buffer crashed the inserter (signal 11 in makeNewInstName).
                insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
                    -buffer_name ${prefix}_buffer_$index -net_name ${prefix}_net_$index
                lappend inserted ${prefix}_buffer_$index
                incr repeaters
            }
            continue
        }
        set index [llength $inserted]
        if {[next_size $master] eq "" && ![string match BUF* $master]} {
            insert_buffer -buffer_cell $near_cell -net $net \
                -buffer_name ${prefix}_buffer_$index -net_name ${prefix}_net_$index
        } else {
            continue
        }
        lappend inserted ${prefix}_buffer_$index
    }
    return [list $inserted $repeaters]
}
