# ---------------------------------------------------------------------------
# common.tcl : views, constraints and stage reports for OpenROAD
# ---------------------------------------------------------------------------

source $env(GRADE_SETTINGS)
set platform  $env(FLOW_HOME)/platforms/asap7
set flow_dir  $env(FLOW_DIR)
set reports   $flow_dir/reports
set top       tag_enforcer
file mkdir $reports
set_thread_count $env(THREADS)

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
proc read_physical {} {
    global platform grade
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach lef $grade(macro_lefs) { read_lef $lef }
}

# The kit's SIMPLE libraries time a few output-to-output arcs, which STA
# drops with a warning for each.
proc read_timing {} {
    global grade
    suppress_message STA 1212
    foreach lib [concat $grade(slow_libs) $grade(slow_macros)] { read_liberty $lib }
}

# From the clock tree on, hold is repaired at FF (unaged kit views, the
# memories' typical view) alongside the aged slow corner.
proc read_timing_corners {} {
    global grade
    suppress_message STA 1212
    define_corners SS_aged FF
    foreach lib [concat $grade(slow_libs) $grade(slow_macros)] { read_liberty -corner SS_aged $lib }
    foreach lib [concat $grade(fast_libs) $grade(typical_macros)] { read_liberty -corner FF $lib }
}

# The flow times the functional mode with scan enable free, so that the
# shift paths through the scan muxes are repaired in the same run.
proc read_constraints {} {
    set ::scan_enable_free 1
    set ::port_reference_corner SS_aged
    read_sdc constraints/tag_enforcer_func.sdc
    unset ::port_reference_corner
    source $::platform/setRC.tcl
}

# The words '-clock CLOCK -reference_pin PIN' for the register nearest the
# clock's mean arrival at one corner, as the sign-off picks it in a session
# that holds that corner alone; at_mean_arrival's words where the corner has
# no arrival (an ideal clock, or one corner loaded under another name).
proc corner_mean_reference {clock corner} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict exists $means $corner]} { return [at_mean_arrival $clock] }
    set mean [dict get $means $corner]
    set ranked {}
    dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name $corner]} continue
        lappend ranked [list [expr {abs([dict get $rising $name $corner] - $mean)}] [sta::get_full_name $pin] $pin]
    }
    if {![llength $ranked]} { error "corner_mean_reference: $name reaches no register upright at $corner" }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
    puts "port budgets of $name count from $label ([format %.1f [expr {$off * 1e12}]] ps from the mean at $corner)"
    return [list -clock $name -reference_pin $pin]
}

# SLVT stays out unless a stage frees it, so that its share is chosen.
proc restrict_vt {} {
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQNx1*}]
}

# Timing repair may swap failing cells to SLVT. Flops and clock gates stay
# out, so that the share goes to logic on failing paths alone.
proc free_slvt {} {
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQNx1* SDF*_SL ICG*_SL DFF*_SL}]
}

proc load_stage {previous} {
    global flow_dir
    read_timing
    read_db $flow_dir/$previous.odb
    read_constraints
    restrict_vt
}

# Port budgets count from the tree's mean arrival once it is built, so the
# constraints are read with clock_tree_built set and clocks propagated.
proc load_built_stage {previous} {
    global flow_dir
    read_timing_corners
    read_db $flow_dir/$previous.odb
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    restrict_vt
}

proc corner_slack {corner delay} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return 0.0 }
    set worst [get_property [lindex $paths 0] slack]
    foreach path $paths { set worst [expr {min($worst, [get_property $path slack])}] }
    return $worst
}

# ---------------------------------------------------------------------------
# Stage report
# ---------------------------------------------------------------------------
proc vt_of {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} { return $flavour }
    return other
}

proc report_stage {stage} {
    global reports flow_dir
    set block [ord::get_db_block]
    set counts [dict create L 0 R 0 SL 0 other 0]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
        dict incr counts [vt_of [$master getName]]
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]

    set file [open $reports/$stage.txt w]
    puts $file "stage                $stage"
    puts $file "corner               SS_aged (cells +7%), OCV 5%, macros 10%, setup uncertainty 28 ps"
    puts $file [format "setup WNS (ps)       %.1f" [sta::worst_slack -max]]
    puts $file [format "setup TNS (ps)       %.1f" [total_negative_slack -max]]
    puts $file [format "hold WNS (ps)        %.1f" [sta::worst_slack -min]]
    if {[llength [sta::scenes]] > 1} {
        foreach name [sta::scenes] {
            puts $file [format "setup WNS %-10s %.1f" $name [corner_slack $name max]]
            puts $file [format "hold WNS %-11s %.1f" $name [corner_slack $name min]]
        }
    }
    puts $file [format "cells                %d" $cells]
    puts $file [format "cell area (um2)      %.1f" $cell_area]
    puts $file [format "macro area (um2)     %.1f" $macro_area]
    puts $file [format "core area (um2)      %.1f" $core_area]
    puts $file [format "utilization (%%)      %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    dict for {flavour count} $counts {
        puts $file [format "cells %-14s %d (%.1f%%)" $flavour $count [expr {$cells ? 100.0 * $count / $cells : 0}]]
    }
    # Region density counts every cell whose centre lies in the fence, since
    # repair buffers join no group.
    foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        set members 0
        foreach group [$region getGroups] { incr members [llength [$group getInsts]] }
        set area 0.0
        set inside 0
        foreach inst [$block getInsts] {
            if {![$inst isPlaced]} continue
            set inst_box [$inst getBBox]
            set x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
            set y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
            if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
            set master [$inst getMaster]
            if {[$master getType] eq "CORE_WELLTAP"} continue
            set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
            incr inside
        }
        set box_area [expr {[$box getDX] * [$box getDY] / 1.0e6}]
        puts $file [format "region %-13s %d members, %d cells inside, %.1f of %.1f um2 (%.1f%%)" \
            [$region getName] $members $inside $area $box_area [expr {100.0 * $area / $box_area}]]
    }
    close $file
    puts [exec cat $reports/$stage.txt]
}

# ---------------------------------------------------------------------------
# Worst paths by unit
# ---------------------------------------------------------------------------
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {![regexp {^([^./]+)[./]} $name -> unit]} { return "(port)" }
    return $unit
}

proc report_worst_paths {stage {count 20}} {
    global reports
    set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count $count -endpoint_path_count 1]
    set paths [lrange [lsort -real -command {apply {{a b} {
        expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] 0 $count-1]
    set file [open $reports/${stage}_worst.txt w]
    puts $file [format "%-9s %-8s %-6s %-12s %-12s %-48s %s" slack arrival levels start end startpoint endpoint]
    set groups [dict create]
    foreach path $paths {
        set start [get_property $path startpoint]
        set end   [get_property $path endpoint]
        set levels [expr {[unit_of $start] eq "(port)" ? 0 : -1}]
        set arrival 0.0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"} { incr levels }
            set arrival [get_property $point arrival]
        }
        set slack [get_property $path slack]
        set key "[unit_of $start] -> [unit_of $end]"
        if {![dict exists $groups $key]} { dict set groups $key [list 0 $slack] }
        lassign [dict get $groups $key] paths_in worst
        dict set groups $key [list [incr paths_in] [expr {min($worst, $slack)}]]
        puts $file [format "%-9.1f %-8.1f %-6d %-12s %-12s %-48s %s" $slack $arrival $levels \
            [unit_of $start] [unit_of $end] [get_full_name $start] [get_full_name $end]]
    }
    puts $file ""
    puts $file [format "%-30s %-6s %s" "start -> end unit" paths "worst slack"]
    dict for {key value} $groups {
        puts $file [format "%-30s %-6d %.1f" $key {*}$value]
    }
    close $file
    report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $reports/${stage}_paths.txt
    puts [exec cat $reports/${stage}_worst.txt]
}

# The next drive strength of a cell of the same kind and flavour, or "" at the
# largest (transition repair at global route and on the routed database).
proc next_size {master} {
    if {![regexp {^([A-Z0-9]+)x([0-9]+)f?_ASAP7_75t_(L|R|SL)$} $master -> kind size flavour]} {
        return ""
    }
    set best ""
    set best_size 1000
    foreach cell [get_lib_cells ${kind}x*_ASAP7_75t_$flavour] {
        set name [get_name $cell]
        if {![regexp "^${kind}x(\[0-9\]+)f?_ASAP7_75t_$flavour\$" $name -> other]} continue
        if {[get_property $cell dont_use]} continue
        if {$other > $size && $other < $best_size} {
            set best $name
            set best_size $other
        }
    }
    return $best
}
