# ---------------------------------------------------------------------------
# cts.tcl : clock tree, memory clocks, setup and hold repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] repeaters.tcl]
read_timing_corners
read_db $flow_dir/stitch.odb
read_constraints
restrict_vt
set block [ord::get_db_block]
set started [clock seconds]
proc elapsed {step} {
    puts [format "%-28s %5d s" $step [expr {[clock seconds] - $::started}]]
}

# Nets above the leaf buffers take M6 and M7 and are estimated on M6, which
# has about a quarter of the platform's default clock resistance.
set_routing_layers -signal M2-[lindex $grade(signal_layers) end] -clock [join $grade(clock_layers) -]
set clock_layer [lindex $grade(clock_layers) 0]
set_wire_rc -clock -layer $clock_layer

# ---------------------------------------------------------------------------
# Memory clock pins
# ---------------------------------------------------------------------------
# The tree builder would put the nine memories on a macro tree of their own
# and balance it against the flops. Their clock pins are taken off before
# the tree is built and hung on its root afterwards.
set memories {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend memories $inst
    $pin disconnect
}

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------
# No non-default rule on the tree, because repair after it can stop with
# ODB-0445 when the root nets carry one. The tree is estimated on M6, but
# leaf nets are routed on M2 to M4, so leaf clusters are kept small: at 20
# flops within 40 um, routed leaves of the egress header reached 97 ps at TT
# and 107 ps at SS_aged against the 50 ps clock cap (run 6).
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis \
    -root_buf                     BUFx16f_ASAP7_75t_L \
    -buf_list                     $tree_buffers \
    -sink_clustering_enable \
    -sink_clustering_size         12 \
    -sink_clustering_max_diameter 25 \
    -apply_ndr                    none \
    -repair_clock_nets
set_propagated_clock [all_clocks]
elapsed "clock tree"

# ---------------------------------------------------------------------------
# Registers on branch nets
# ---------------------------------------------------------------------------
# The tree builder hung a few registers straight on branch nets that feed
# several clock buffers over up to 80 um (release run: fifo_wdata[43] on
# clknet_5_16_0_clk_regs, two more on clknet_5_11_0_clk_regs), and their
# clock pins saw 77.1 ps at TT against the 50 ps clock cap. Each such group
# of registers gets a leaf buffer of its own, placed at their centre, so
# that every register clock pin hangs on a leaf net. A load whose output
# drives nothing is one of the tree's balancing loads, not a tree stage.
proc tree_stage_loads {net} {
    set buffers 0
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output [$inst getFirstOutput]
        if {[regexp {^(SDF|DFF)} $master]} {
            lappend sinks $iterm
        } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
            incr buffers
        }
    }
    return [list $buffers $sinks]
}

set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set leaf_index 0
set file [open $reports/cts_branch_registers.txt w]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lassign [tree_stage_loads $net] buffers sinks
    if {$buffers < 2 || ![llength $sinks]} continue
    set sum_x 0
    set sum_y 0
    set names {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] ok x y
        incr sum_x $x
        incr sum_y $y
        lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set buffer [odb::dbInst_create $block $leaf_master clkbuf_branch_leaf_$leaf_index]
    set leaf [odb::dbNet_create $block clknet_branch_leaf_$leaf_index]
    $leaf setSigType CLOCK
    $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $leaf
    }
    puts $file [format "%-36s %2d clock buffers, %d registers moved to clkbuf_branch_leaf_%d: %s" \
        [$net getName] $buffers [llength $sinks] $leaf_index [join $names " "]]
    incr leaf_index
}
close $file
puts "registers on branch nets: $leaf_index leaf buffers added"
puts [exec cat $reports/cts_branch_registers.txt]
elapsed "branch registers"

# ---------------------------------------------------------------------------
# Clock port buffer
# ---------------------------------------------------------------------------
# The port on the south edge feeds the register tree's delay buffer and the
# gates' root buffer over 100 um of wire (half perimeter), and the port's
# driving cell gave both 91.7 ps at SS_aged against the 80 ps cap (run 9).
# A buffer beside the port drives that wire. Every clock path gains it
# alike, and the port budgets count from the tree's mean arrival. It sits in
# the row nearest the port, so that the port's own net stays under 4 um.
set port_net [$block findNet clk]
set port_pin [lindex [[lindex [$port_net getBTerms] 0] getBPins] 0]
set port_box [$port_pin getBBox]
set core [$block getCoreArea]
set port_x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin] + 1000), [$core xMax] - 3000)}]
set port_y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clkbuf_port]
set port_branch [odb::dbNet_create $block clknet_port]
$port_branch setSigType CLOCK
$port_buffer setLocation $port_x $port_y
$port_buffer setPlacementStatus PLACED
set port_loads {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} { lappend port_loads $iterm }
}
foreach iterm $port_loads {
    $iterm disconnect
    $iterm connect $port_branch
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $port_branch
puts "clock port buffer clkbuf_port at ([expr {$port_x / 1000.0}], [expr {$port_y / 1000.0}]) um, [llength $port_loads] loads"

# ---------------------------------------------------------------------------
# Memory clocks on the root
# ---------------------------------------------------------------------------
# The port feeds two branches: the register tree behind a delay buffer, and
# the root buffer of the clock gates' tree. Each memory gets a clock buffer
# beside its pin, fed from the root buffer's output through a small tree of
# its own. The memories then come out ahead of the mean flop clock at FF,
# but by less than their 50 ps hold, and hold repair at FF covers the rest
# on their inputs.
set root_buffer [$block findInst clkbuf_0_clk]
if {$root_buffer eq "NULL"} { error "no root buffer clkbuf_0_clk on the clock port" }
set root_net [[$root_buffer findITerm Y] getNet]

# A memory's clock pin loads 25 fF: behind a BUFx4, it saw 87 ps at SS_aged
# against the 80 ps cap (run 9, all nine memories), so the buffer is the
# tree's own BUFx12f.
set memory_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set memory_sinks {}
set index 0
foreach inst $memories {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] ok x y
    set box [$inst getBBox]
    set side [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? -1 : 1}]
    set buffer [odb::dbInst_create $block $memory_buffer clkbuf_memory_$index]
    set branch [odb::dbNet_create $block clknet_memory_$index]
    $branch setSigType CLOCK
    set x [expr {$x + $side * 1500}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $branch
    $pin connect $branch
    lappend memory_sinks [list [$buffer findITerm A] $x $y]
    incr index
}

# The memories lie along the north edge, up to 270 um of wire from the root
# buffer. Hung on the root net as one tree, their buffers saw 250 ps
# transitions after routing (the clock cap is 50 ps). The memory branch is
# therefore split in two by position, recursively, until a driver and its
# loads span at most 90 um, with a repeater every 70 um or less on the way to
# each half.
set tree_buffer  [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set tree_span    [expr {90 * 1000}]
set repeater_gap [expr {70 * 1000}]
set tree_index   0

# A stage that would land on a memory moves to its nearest edge, 2 um out.
proc clear_of_memories {x y} {
    global memories
    foreach inst $memories {
        set box [$inst getBBox]
        if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
        set moves [list \
            [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - 2000}] $y] \
            [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + 2000}] $y] \
            [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - 2000}]] \
            [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + 2000}]]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] -> x y
    }
    set core [$::block getCoreArea]
    set x [expr {min(max($x, [$core xMin] + 1000), [$core xMax] - 3000)}]
    set y [expr {min(max($y, [$core yMin] + 1000), [$core yMax] - 1000)}]
    return [list $x $y]
}

proc tree_stage {net x y} {
    global block tree_buffer tree_index
    lassign [clear_of_memories $x $y] x y
    set buffer [odb::dbInst_create $block $tree_buffer clkbuf_memory_tree_$tree_index]
    set output [odb::dbNet_create $block clknet_memory_tree_$tree_index]
    incr tree_index
    $output setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    return $output
}

proc memory_tree {net x y sinks} {
    global tree_span repeater_gap
    set xs [list $x]
    set ys [list $y]
    foreach sink $sinks {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
    }
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] == 1 && $span_x + $span_y <= $tree_span || $span_x + $span_y <= $tree_span} {
        foreach sink $sinks { [lindex $sink 0] connect $net }
        return
    }
    set axis [expr {$span_x >= $span_y ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    set groups [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]]
    if {[llength $sinks] == 1} { set groups [list $sinks] }
    foreach group $groups {
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            incr sum_x [lindex $sink 1]
            incr sum_y [lindex $sink 2]
        }
        set target_x [expr {$sum_x / [llength $group]}]
        set target_y [expr {$sum_y / [llength $group]}]
        # Repeaters along the way, then the group's own buffer
        set distance [expr {abs($target_x - $x) + abs($target_y - $y)}]
        set steps [expr {max(1, int(ceil(double($distance) / $repeater_gap)))}]
        set driver $net
        for {set step 1} {$step <= $steps} {incr step} {
            set stage_x [expr {$x + ($target_x - $x) * $step / $steps}]
            set stage_y [expr {$y + ($target_y - $y) * $step / $steps}]
            set driver [tree_stage $driver $stage_x $stage_y]
        }
        memory_tree $driver $target_x $target_y $group
    }
}

lassign [[$root_buffer findITerm Y] getAvgXY] ok root_x root_y
memory_tree $root_net $root_x $root_y $memory_sinks
puts "memory clock tree: $tree_index buffers for [llength $memories] memories"
global_connect

# ---------------------------------------------------------------------------
# Transition on clock paths
# ---------------------------------------------------------------------------
# The constraints cap the transition on clock paths at 50 ps, under the
# 80 ps elsewhere, and the tree builder does not hold it. Without this step
# (run 19), the tree's estimates at SS_aged read 39 pins over the clock cap,
# all leaf buffer inputs on four level-5 branch nets driven by a BUFx12f,
# worst 63.6 ps at a leaf buffer 100 um from its driver where the others lie
# within 36 um; the routed and extracted design of that run read 62.9 ps
# there, so the estimates of these nets hold after routing. The
# target is 90% of the cap, as in the repair after routing. The timer leaves
# the clock-path cap out of its own report, so clock_slew_report
# (repeaters.tcl) lists the pins. In each round, every clock driver (a tree
# buffer or a clock gate) of a net with a pin over the target takes the next
# size; a buffer already at its largest size hands the loads over the target
# to a new BUFx12f at the midpoint between it and their centre (the farther
# half of its loads, if all are over), the net's long wire to them being the
# cause. Each resize moves the arrival below it by a few ps, and the setup
# and hold repair below follow the tree as it then stands.
set clock_target [expr {0.9 * $grade(clock_slew_ps)}]
set clock_split_master BUFx12f_ASAP7_75t_L
set clock_split_index 0

# NET_NAME split: its loads named in LOADS (input pins over the target, as
# the database names them) go to a new buffer between the driver and their
# centre. Returns 1 if the net was split.
proc split_clock_net {net_name loads} {
    global block clock_split_master clock_split_index
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { return 0 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    lassign [$driver getAvgXY] ok dx dy
    set points {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] ok x y
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        lappend points [list $iterm $x $y [expr {$name in $loads}]]
    }
    set over [lmap point $points { if {![lindex $point 3]} continue; set point }]
    if {![llength $over]} { return 0 }
    if {[llength $over] == [llength $points]} {
        if {[llength $points] < 2} { return 0 }
        set sorted [lsort -decreasing -command [list apply {{dx dy a b} {
            expr {abs([lindex $a 1] - $dx) + abs([lindex $a 2] - $dy) - abs([lindex $b 1] - $dx) - abs([lindex $b 2] - $dy)}
        }} $dx $dy] $points]
        set over [lrange $sorted 0 [expr {[llength $sorted] / 2 - 1}]]
    }
    lassign [centre $over] cx cy
    lassign [clear_of_memories [expr {($dx + $cx) / 2}] [expr {($dy + $cy) / 2}]] x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_split_master] clkbuf_split_$clock_split_index]
    set branch [odb::dbNet_create $block clknet_split_$clock_split_index]
    incr clock_split_index
    $branch setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach point $over {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $branch
    }
    puts [format "clock transition: %s split, %d of %d loads to %s at (%.2f, %.2f) um, their centre %.1f um from the driver" \
        $net_name [llength $over] [llength $points] [$buffer getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
        [expr {(abs($cx - $dx) + abs($cy - $dy)) / 1000.0}]]
    return 1
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
for {set round 0} {$round < 6} {incr round} {
    lassign [clock_slew_report $reports/cts_clock_slew$round.txt $clock_target] over worst
    set drivers [drivers_over $reports/cts_clock_slew$round.txt clock_driver]
    set loads [dict create]
    foreach line [split [exec cat $reports/cts_clock_slew$round.txt] \n] {
        if {$line eq ""} continue
        set pin [get_pins [string map {[ \\[ ] \\]} [lindex $line 0]]]
        if {[get_property $pin direction] ne "input"} continue
        # Keys and pins as the database spells them, without the timer's escapes
        dict lappend loads [string map {\\ ""} [get_full_name [get_nets -of_objects $pin]]] \
            [string map {\\ ""} [get_full_name $pin]]
    }
    set resized 0
    set split 0
    dict for {name master} $drivers {
        set bigger [next_size $master]
        if {$bigger ne ""} {
            replace_cell $name $bigger
            incr resized
            continue
        }
        set output [[db_inst $name] getFirstOutput]
        set net_name [[$output getNet] getName]
        if {[dict exists $loads $net_name]} { incr split [split_clock_net $net_name [dict get $loads $net_name]] }
    }
    estimate_parasitics -placement
    puts [format "clock transition round %d: %d pins over %.1f ps (worst %.1f ps), %d drivers, %d resized, %d nets split" \
        $round $over $clock_target $worst [dict size $drivers] $resized $split]
    if {!$resized && !$split} break
}
lassign [clock_slew_report $reports/cts_clock_slew.txt $grade(clock_slew_ps)] over worst
puts [format "clock transition after the tree: %d pins over the %d ps cap on estimates, worst %.1f ps" \
    $over $grade(clock_slew_ps) $worst]
elapsed "clock transition"

# Clock buffers landing beside the macros sit in the row cut around them, so
# the legalizer may search as far as the placement step allows.
set displacement {27 54}
detailed_placement -max_displacement $displacement

# ---------------------------------------------------------------------------
# Clock inputs clear of the M7 strap pairs
# ---------------------------------------------------------------------------
# A trunk net reaches a clock buffer by an M7 drop above the buffer's input.
# Under an M7 strap pair there is none, and the router ran the last 6.43 um
# of such a drop on M5 (runs 9 to 15, a leaf buffer of the FIFO's gated
# clock). Every clock buffer and clock gate whose clock input lies under a
# pair, or within 0.4 um of it, moves sideways off it and is legalized again.
set dbu    [$block getDbUnitsPerMicron]
set margin [expr {round(0.4 * $dbu)}]
set push   [expr {round(0.5 * $dbu)}]
set straps {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
            lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
    }
}
# A VDD and a VSS strap that overlap in y and stand under 1 um apart form a
# pair. The memories' dense M7 merges into wider bands, which are left out.
set pairs {}
foreach strap [lsort -integer -index 0 $straps] {
    lassign $strap low high bottom top
    set joined 0
    for {set index [expr {[llength $pairs] - 1}]} {$index >= 0 && $index >= [llength $pairs] - 4} {incr index -1} {
        lassign [lindex $pairs $index] pair_low pair_high pair_bottom pair_top
        if {$low - $pair_high >= $dbu || $bottom >= $pair_top || $top <= $pair_bottom} continue
        lset pairs $index [list $pair_low [expr {max($high, $pair_high)}] [expr {max($bottom, $pair_bottom)}] [expr {min($top, $pair_top)}]]
        set joined 1
        break
    }
    if {!$joined} { lappend pairs $strap }
}
set pairs [lmap pair $pairs { if {[lindex $pair 1] - [lindex $pair 0] >= 3 * $dbu} continue; set pair }]
puts "M7 strap pairs: [llength $pairs]"

proc clock_input {inst} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [$inst findITerm CLK] }
    if {![string match BUF* $master]} { return "" }
    set pin [$inst findITerm A]
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} { return "" }
    return $pin
}

proc strap_offset {x y flip} {
    foreach pair $::pairs {
        lassign $pair low high bottom top
        set low  [expr {$low - $::margin}]
        set high [expr {$high + $::margin}]
        if {$x < $low || $x > $high || $y < $bottom || $y > $top} continue
        return [expr {($x - $low < $high - $x) != $flip ? $low - $x - $::push : $high - $x + $::push}]
    }
    return 0
}

# {instance offset} for each clock input under a pair, with the offset in
# database units that takes it clear
proc inputs_under_pairs {flip} {
    set found {}
    foreach inst [$::block getInsts] {
        set pin [clock_input $inst]
        if {$pin eq ""} continue
        set box [$pin getBBox]
        set offset [strap_offset [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $flip]
        if {$offset} { lappend found [list $inst $offset] }
    }
    return $found
}

# The legalizer moves some cells back under a pair; they move again, after
# two rounds to the far side.
set width [[[lindex [$block getRows] 0] getSite] getWidth]
for {set round 0} {$round < 6} {incr round} {
    set found [inputs_under_pairs [expr {$round >= 2}]]
    puts "clock inputs under an M7 strap pair, round $round: [llength $found] moved"
    if {![llength $found]} break
    foreach item $found {
        lassign $item inst offset
        lassign [$inst getLocation] x y
        set steps [expr {$offset > 0 ? ($offset + $width - 1) / $width : -((-$offset + $width - 1) / $width)}]
        $inst setLocation [expr {$x + $steps * $width}] $y
    }
    detailed_placement -max_displacement $displacement
}
puts "clock inputs left under an M7 strap pair: [llength [inputs_under_pairs 0]]"
estimate_parasitics -placement
elapsed "memory clocks"

# ---------------------------------------------------------------------------
# Constraints after the tree
# ---------------------------------------------------------------------------
# Port budgets follow the tree, so the constraints are read again with the
# tree built. They reset the clock wire, which is set again after them.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement

# Memory lead over the mean flop clock, sampled on every eighth flop
proc arrival {pin side} {
    get_property $pin [expr {$side eq "early" ? "arrival_min_rise" : "arrival_max_rise"}]
}

proc flop_clock {side} {
    set sum 0.0
    set count 0
    set index 0
    foreach inst [$::block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [incr index] % 8} continue
        set sum [expr {$sum + [arrival [get_pins [$inst getName]/CLK] $side]}]
        incr count
    }
    expr {$sum / $count}
}

set flop_early [flop_clock early]
set flop_late  [flop_clock late]
set file [open $reports/cts_memories.txt w]
puts $file [format "%-32s %-20s %s" memory "fed from" "lead over the mean flop clock (ps), early and late"]
foreach inst $memories {
    set pin [get_pins [$inst getName]/clk]
    set buffer [[[$inst findITerm clk] getNet] getFirstOutput]
    puts $file [format "%-32s %-20s %6.1f %6.1f" [$inst getName] [[[[$buffer getInst] findITerm A] getNet] getName] \
        [expr {$flop_early - [arrival $pin early]}] [expr {$flop_late - [arrival $pin late]}]]
}
close $file
puts [exec cat $reports/cts_memories.txt]

report_clock_skew -digits 1 > $reports/cts_skew.txt
report_clock_latency -digits 1 >> $reports/cts_skew.txt
report_stage cts_tree
elapsed "reports"

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# SETUP_REPAIR=0 leaves setup alone on trial layouts whose RTL still misses
# timing by hundreds of ps, where each pass takes minutes for a few ps.
if {![info exists env(SETUP_REPAIR)] || $env(SETUP_REPAIR)} {
    repair_timing -setup -max_utilization 75
    detailed_placement -max_displacement $displacement
    estimate_parasitics -placement
    elapsed "setup repair"
}

repair_timing -hold -hold_margin 5 -max_utilization 75
detailed_placement -max_displacement $displacement
optimize_mirroring
check_placement -verbose
elapsed "hold repair"

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------
estimate_parasitics -placement
write_db $flow_dir/cts.odb
report_stage cts
report_worst_paths cts 20
sta::redirect_file_begin $reports/cts_electrical.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
elapsed "save"
