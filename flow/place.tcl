# ---------------------------------------------------------------------------
# place.tcl : repair, legalization and timing repair after global placement
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spares.tcl]
load_stage global_place
set_routing_layers -signal M2-[lindex $grade(signal_layers) end] -clock M2-[lindex $grade(signal_layers) end]
set block   [ord::get_db_block]
set started [clock seconds]
proc elapsed {step} {
    puts [format "%-28s %5d s" $step [expr {[clock seconds] - $::started}]]
}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# Inserted before any repair, dont_touch, and legalized below with the rest.
insert_spares
elapsed "spare cells"

# ---------------------------------------------------------------------------
# Electrical repair
# ---------------------------------------------------------------------------
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
elapsed "repair_design"

# A repair cell named inside a hash array, or a buffer whose driver and
# loads all lie in one array, joins that array's group, so that
# legalization keeps it inside the fence. Spare cells join none, since
# their outputs are open and they stand outside the fences.
proc group_of_net {net skip} {
    set groups {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $skip} continue
        set group [$inst getGroup]
        lappend groups [expr {$group eq "NULL" ? "" : [$group getName]}]
    }
    lsort -unique $groups
}
proc join_hash_groups {} {
    set block [ord::get_db_block]
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [string match spare_* [$inst getName]]} continue
        if {[regexp {^(u_hash_src|u_hash_dst)/} [$inst getName] -> unit]} {
            [$block findGroup $unit] addInst $inst
            incr joined
            continue
        }
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        set groups [lsort -unique [concat [group_of_net [[$inst findITerm A] getNet] $inst] \
                                          [group_of_net [[$inst findITerm Y] getNet] $inst]]]
        if {[llength $groups] == 1 && [lindex $groups 0] ne ""} {
            [$block findGroup [lindex $groups 0]] addInst $inst
            incr joined
        }
    }
    puts "repair cells joining a hash group: $joined"
}
join_hash_groups

# Detailed placement takes no cell padding: with padding and the exclusive
# hash regions, this release's legalizer crashes in its padding check.
# Repair buffers on nets that cross the macro row land over the memories,
# up to 42 um (half a 256x128 macro) from the nearest row, so the search
# reaches 54 um vertically (200 rows) against the default 27 um.
# A cell that global placement left inside a hash region it does not belong
# to, or a buffer far over a macro, can need more; only then is the search
# widened to 100 um, because a wide search from the start costs minutes.
set displacement {27 54}
proc legalize {} {
    if {[catch {detailed_placement -max_displacement $::displacement} message]} {
        puts "legalization within $::displacement um failed ($message), search widened"
        detailed_placement -max_displacement {100 100}
    }
}
legalize
elapsed "legalization"

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
estimate_parasitics -placement
free_slvt
repair_timing -setup -max_utilization 75
elapsed "repair_timing"
# Timing repair adds cells of its own inside the arrays; they join too.
join_hash_groups

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------
legalize
optimize_mirroring
check_placement -verbose
elapsed "detailed placement"
report_spares $reports/spare_cells.txt

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------
estimate_parasitics -placement
write_db $flow_dir/place.odb
report_stage place
report_worst_paths place 20
sta::redirect_file_begin $reports/place_electrical.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
elapsed "reports"
