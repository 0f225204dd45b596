# ---------------------------------------------------------------------------
# spares.tcl : spare gate clusters for metal-only fixes
# ---------------------------------------------------------------------------

# Each cluster holds the gates of a small logic fix in the flavour and drive
# that the design's logic mostly uses. Flops are left out. A spare scan flop
# with its clock tied is traced to no clock port, so flow/stitch.tcl stops on
# it, and off the chains it fails the scan_chains rule of the floorplan
# check.
set spare_recipe {
    NAND2x1_ASAP7_75t_R  2
    NOR2x1_ASAP7_75t_R   1
    INVx1_ASAP7_75t_R    2
    AOI21x1_ASAP7_75t_R  1
    OAI21x1_ASAP7_75t_R  1
    BUFx2_ASAP7_75t_R    1
}
set spare_tie         TIELOx1_ASAP7_75t_R
set spare_pitch       18.0
set spare_clearance   1.0
set spare_reach       20.0
# Ring sites stand half the 2.16 um gap between the fences outside a fence
# edge, so that those of facing edges meet in the middle of the gap.
set spare_ring_offset 1.08

proc spare_um {value} { expr {$value / 1000.0} }

proc spare_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# Memories with their keep-outs, and the hash fences, in um
proc spare_obstacles {block} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list memory [expr {[spare_um [$box xMin]] - 3.24}] [expr {[spare_um [$box yMin]] - 2.16}] \
            [expr {[spare_um [$box xMax]] + 3.24}] [expr {[spare_um [$box yMax]] + 2.16}]]
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [list fence [spare_um [$box xMin]] [spare_um [$box yMin]] \
                [spare_um [$box xMax]] [spare_um [$box yMax]]]
        }
    }
    return $boxes
}

proc spare_blocked {boxes x y margin} {
    foreach box $boxes {
        lassign $box kind x0 y0 x1 y1
        if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} { return $kind }
    }
    return ""
}

# Standard cells with a function: no taps, fill, decaps, ties or spares
proc spare_logic_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [string match spare_* [$inst getName]]} continue
        lappend cells $inst
    }
    return $cells
}

proc spare_instances {block} {
    set spares {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} { lappend spares [list $inst $cluster] }
    }
    return $spares
}

# ---------------------------------------------------------------------------
# Insertion
# ---------------------------------------------------------------------------
# Clusters ring each hash fence just outside its edge, since a fence holds
# no spare, run down the narrow channels between memories, and then fill the
# core on a staggered grid. A site within the clearance of a fence or of a
# memory's keep-out is dropped, so that the legalizer never has to carry a
# spare across a fence or a memory. Each fence gets one cluster of its own at
# its centre, whose members join the fence's group, since cells in the middle
# of a fence are up to about 26 um from the ring. Members are lined up in two
# rows about the site, and one tie cell drives every input of its cluster.
proc insert_spares {} {
    global spare_recipe spare_tie spare_pitch spare_clearance spare_ring_offset
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set core  [$block getCoreArea]
    set boxes [spare_obstacles $block]
    set left   [expr {[spare_um [$core xMin]] + 2.0}]
    set right  [expr {[spare_um [$core xMax]] - 2.0}]
    set bottom [expr {[spare_um [$core yMin]] + 2.0}]
    set top    [expr {[spare_um [$core yMax]] - 2.0}]
    set sites {}

    # Fence rings
    set outside $spare_ring_offset
    set ring_step [expr {$spare_pitch * 0.75}]
    foreach box $boxes {
        lassign $box kind x0 y0 x1 y1
        if {$kind ne "fence"} continue
        set edges [list \
            [list [expr {$x0 - $outside}] $y0 0 1 [expr {$y1 - $y0}]] \
            [list [expr {$x1 + $outside}] $y0 0 1 [expr {$y1 - $y0}]] \
            [list $x0 [expr {$y0 - $outside}] 1 0 [expr {$x1 - $x0}]] \
            [list $x0 [expr {$y1 + $outside}] 1 0 [expr {$x1 - $x0}]]]
        foreach edge $edges {
            lassign $edge start_x start_y step_x step_y length
            set count [expr {int(ceil($length / $ring_step))}]
            for {set index 0} {$index <= $count} {incr index} {
                set x [expr {$start_x + $step_x * $length * $index / $count}]
                set y [expr {$start_y + $step_y * $length * $index / $count}]
                lappend sites [list $x $y]
            }
        }
    }

    # Narrow channels between memory keep-outs, down their middle
    foreach box $boxes {
        lassign $box kind x0 y0 x1 y1
        if {$kind ne "memory"} continue
        foreach other $boxes {
            lassign $other other_kind other_x0 other_y0 other_x1 other_y1
            set gap [expr {$other_x0 - $x1}]
            if {$other_kind ne "memory" || $gap <= 0 || $gap >= $spare_pitch} continue
            set low  [expr {max($y0, $other_y0)}]
            set high [expr {min($y1, $other_y1)}]
            set count [expr {int(ceil(($high - $low) / $ring_step))}]
            for {set index 0} {$index < $count} {incr index} {
                lappend sites [list [expr {$x1 + $gap / 2}] [expr {$low + ($high - $low) * ($index + 0.5) / $count}]]
            }
        }
    }

    # Staggered grid
    set row_step [expr {$spare_pitch * sqrt(3) / 2}]
    set row 0
    for {set y [expr {$bottom + $row_step / 2}]} {$y < $top} {set y [expr {$y + $row_step}]} {
        set offset [expr {$row % 2 ? $spare_pitch / 2 : 0}]
        for {set x [expr {$left + $spare_pitch / 4 + $offset}]} {$x < $right} {set x [expr {$x + $spare_pitch}]} {
            lappend sites [list $x $y]
        }
        incr row
    }

    # Sites that are blocked, outside the core or too near a kept one
    set kept {}
    foreach site $sites {
        lassign $site x y
        if {$x < $left || $x > $right || $y < $bottom || $y > $top} continue
        if {[spare_blocked $boxes $x $y $spare_clearance] ne ""} continue
        set near 0
        foreach other $kept {
            if {hypot($x - [lindex $other 0], $y - [lindex $other 1]) < 0.6 * $spare_pitch} { set near 1; break }
        }
        if {!$near} { lappend kept [list $x $y ""] }
    }

    # Fence centres
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            lappend kept [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
                               [expr {([$box yMin] + [$box yMax]) / 2000.0}] $group]
        }
    }

    set cluster 0
    foreach site $kept {
        lassign $site x y group
        set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${cluster}_tie]
        set low [odb::dbNet_create $block spare_${cluster}_low]
        [$tie findITerm L] connect $low
        set members [list $tie]
        set index 0
        dict for {name count} $spare_recipe {
            set master [$db findMaster $name]
            for {set copy 0} {$copy < $count} {incr copy} {
                set inst [odb::dbInst_create $block $master spare_${cluster}_$index]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { $iterm connect $low }
                }
                lappend members $inst
                incr index
            }
        }
        if {$group ne ""} {
            foreach inst $members { $group addInst $inst }
        }
        set start [expr {round($x * 1000)}]
        foreach inst $members { set start [expr {$start - [[$inst getMaster] getWidth] / 4}] }
        set offset [dict create 0 $start 1 $start]
        set lane 0
        foreach inst $members {
            $inst setLocation [dict get $offset $lane] [expr {round($y * 1000) + ($lane - 1) * 270}]
            $inst setPlacementStatus PLACED
            dict incr offset $lane [[$inst getMaster] getWidth]
            set lane [expr {1 - $lane}]
        }
        incr cluster
    }

    # Supplies first, because global_connect skips a dont_touch instance
    global_connect
    foreach spare [spare_instances $block] {
        [lindex $spare 0] setDoNotTouch 1
    }
    foreach net [$block getNets] {
        if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
    }
    puts "spare cells: $cluster clusters on a $spare_pitch um grid"
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
proc report_spares {file_name} {
    global spare_reach
    set block [ord::get_db_block]
    set spares [spare_instances $block]
    if {![llength $spares]} { error "no spare cells in the database" }

    # Counts and cluster centres
    set masters [dict create]
    set sums [dict create]
    set kept 0
    foreach spare $spares {
        lassign $spare inst cluster
        dict incr masters [[$inst getMaster] getName]
        lassign [spare_centre $inst] x y
        if {![dict exists $sums $cluster]} { dict set sums $cluster {0.0 0.0 0} }
        lassign [dict get $sums $cluster] sum_x sum_y count
        dict set sums $cluster [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
        if {[$inst isDoNotTouch]} { incr kept }
    }
    set centres {}
    dict for {cluster sum} $sums {
        lassign $sum sum_x sum_y count
        lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }

    # Nearest cluster of every logic cell
    set worst 0.0
    set worst_cell ""
    set far 0
    set far_fenced 0
    set boxes [spare_obstacles $block]
    set cells [spare_logic_cells $block]
    foreach inst $cells {
        lassign [spare_centre $inst] x y
        set nearest 1e9
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {hypot($x - $cx, $y - $cy)}]
            if {$distance < $nearest} { set nearest $distance }
        }
        if {$nearest > $spare_reach} {
            incr far
            if {[spare_blocked $boxes $x $y 0] eq "fence"} { incr far_fenced }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_cell [$inst getName]
        }
    }

    set file [open $file_name w]
    puts $file [format "%-24s %s" master count]
    dict for {name count} [lsort -stride 2 $masters] {
        puts $file [format "%-24s %d" $name $count]
    }
    puts $file [format "%-24s %d" total [llength $spares]]
    puts $file ""
    puts $file [format "%-36s %d" "clusters" [dict size $sums]]
    puts $file [format "%-36s %d of %d" "spares set dont_touch" $kept [llength $spares]]
    puts $file [format "%-36s %d" "logic cells" [llength $cells]]
    puts $file [format "%-36s %.1f (%s)" "farthest to a cluster (um)" $worst $worst_cell]
    puts $file [format "%-36s %d (%d in the hash fences)" "logic cells over $spare_reach um away" $far $far_fenced]
    puts $file ""

    # Map: o cluster, M memory and keep-out, H hash fence
    set die [$block getDieArea]
    set columns 58
    set lines   20
    set width  [spare_um [$die dx]]
    set height [spare_um [$die dy]]
    set marks  [dict create]
    foreach centre $centres {
        lassign $centre x y
        dict set marks [expr {int($x / $width * $columns)}],[expr {int($y / $height * $lines)}] 1
    }
    puts $file [format "map, %.1f x %.1f um a character, north up" [expr {$width / $columns}] [expr {$height / $lines}]]
    puts $file "+[string repeat - $columns]+"
    for {set line [expr {$lines - 1}]} {$line >= 0} {incr line -1} {
        set text ""
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {($column + 0.5) * $width / $columns}]
            set y [expr {($line + 0.5) * $height / $lines}]
            set kind [spare_blocked $boxes $x $y 0]
            if {[dict exists $marks $column,$line]} {
                append text o
            } elseif {$kind eq "memory"} {
                append text M
            } elseif {$kind eq "fence"} {
                append text H
            } else {
                append text .
            }
        }
        puts $file "|$text|"
    }
    puts $file "+[string repeat - $columns]+"
    close $file
    puts [exec cat $file_name]
}

# ---------------------------------------------------------------------------
# Hand-off listing
# ---------------------------------------------------------------------------
proc write_spare_list {file_name} {
    set spares [spare_instances [ord::get_db_block]]
    if {![llength $spares]} { error "no spare cells in the database" }
    set file [open $file_name w]
    puts $file "# spare cells of tag_enforcer, written by flow/handoff.tcl from final.odb; x and y are cell centres in um"
    puts $file [format "%-18s %-24s %9s %9s %s" instance master x y cluster]
    foreach spare [lsort -dictionary -index 0 [lmap spare $spares { list [[lindex $spare 0] getName] {*}$spare }]] {
        lassign $spare name inst cluster
        lassign [spare_centre $inst] x y
        puts $file [format "%-18s %-24s %9.3f %9.3f %d" $name [[$inst getMaster] getName] $x $y $cluster]
    }
    close $file
}
