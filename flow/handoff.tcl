# ---------------------------------------------------------------------------
# handoff.tcl : views for chip integration
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spares.tcl]
set handoff $flow_dir/handoff
file mkdir $handoff

# Each constraint file and each timing model is written in a session of its
# own, which this script starts again with HANDOFF_MODE or HANDOFF_CORNER.
# With several corners loaded, the fast model takes the slow corner's clock
# to output and hides hold misses at the top.
proc session {variable value} {
    global flow_dir
    set log $flow_dir/logs/handoff_$value.log
    set command [list env $variable=$value openroad -no_init -no_splash -exit [info script]]
    if {[catch {exec {*}$command > $log 2>@1}]} {
        error "the $value session failed: see $log"
    }
}

if {[info exists env(HANDOFF_MODE)]} {
    # -----------------------------------------------------------------------
    # Flat constraints of one mode
    # -----------------------------------------------------------------------
    set mode $env(HANDOFF_MODE)
    read_physical
    read_timing
    read_db $flow_dir/final.odb
    read_spef $flow_dir/final.spef
    set ::clock_tree_built 1
    read_sdc constraints/tag_enforcer_$mode.sdc
    write_sdc -no_timestamp $handoff/tag_enforcer_$mode.sdc.tmp

    # The memory derates name the aged copies' libraries, which the other
    # corners don't have, so they are written against any library.
    set file [open $handoff/tag_enforcer_$mode.sdc.tmp]
    set text [read $file]
    close $file
    set renamed [regsub -all {get_lib_cells \{[^/\}]+/(fakeram[^\}]*)\}} $text {get_lib_cells {*/\1}} text]
    if {$renamed != 6} { error "expected 6 memory derates in the $mode constraints, found $renamed" }
    set file [open $handoff/tag_enforcer_$mode.sdc w]
    puts -nonewline $file $text
    close $file
    file delete $handoff/tag_enforcer_$mode.sdc.tmp

} elseif {[info exists env(HANDOFF_CORNER)]} {
    # -----------------------------------------------------------------------
    # Timing model of one corner
    # -----------------------------------------------------------------------
    set corner $env(HANDOFF_CORNER)
    read_physical
    suppress_message STA 1212
    switch $corner {
        SS_aged { set libraries [concat $grade(slow_libs) $grade(slow_macros)] }
        FF      { set libraries [concat $grade(fast_libs) $grade(typical_macros)] }
        TT {
            set libraries {}
            foreach fast $grade(fast_libs) {
                set typical [file join [file dirname $fast] [string map {_FF_nldm _TT_nldm} [file tail $fast]]]
                if {![file readable $typical]} { error "kit file $typical is missing" }
                lappend libraries $typical
            }
            lappend libraries {*}$grade(typical_macros)
        }
        default { error "unknown corner $corner" }
    }
    foreach library $libraries { read_liberty $library }
    read_db $flow_dir/final.odb

    # The ports' driving cells are left out (set_driving_cell is skipped
    # while the constraints are read) and an ideal edge stands in, because
    # the model would count the driving cell into every arc and the top
    # gives its own.
    rename set_driving_cell model_skipped_set_driving_cell
    proc set_driving_cell {args} {}
    set ::clock_tree_built 1
    read_spef $flow_dir/final.spef
    read_sdc constraints/tag_enforcer_func.sdc
    set_propagated_clock [all_clocks]
    set_input_transition 0 [all_inputs]
    write_timing_model -library_name tag_enforcer_$corner $handoff/tag_enforcer_$corner.lib

} else {
    set run_name [expr {[info exists env(RUN_NAME)] && $env(RUN_NAME) ne "" ? $env(RUN_NAME) : "unnamed"}]
    set commit [exec git rev-parse --short HEAD]
    if {[exec git status --porcelain --untracked-files=no] ne ""} { append commit " with uncommitted changes" }
    foreach file {final.odb final.gds final.spef} {
        if {![file exists $flow_dir/$file]} { error "missing $flow_dir/$file" }
    }
    foreach file [glob -nocomplain $handoff/*] { file delete $file }

    read_physical
    read_db $flow_dir/final.odb
    set block [ord::get_db_block]

    # -----------------------------------------------------------------------
    # Abstract
    # -----------------------------------------------------------------------
    # OpenROAD's abstract blocks every layer the block occupies, M9 and the
    # implant layers included, so the chip could not reach the supply pins.
    # Its obstructions are replaced: the whole block on M1 to M7, which carry
    # the signals, and on M8, which carries only the block's own straps. M9
    # holds nothing but the supply pins.
    write_abstract_lef -bloat_occupied_layers $handoff/tag_enforcer.lef.tmp
    set file [open $handoff/tag_enforcer.lef.tmp]
    set text [read $file]
    close $file

    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set outline [format "%.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
        [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    set obstruction "  OBS\n"
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
        append obstruction "    LAYER $layer ;\n      RECT $outline ;\n"
    }
    append obstruction "  END\n"
    if {[regsub {\n  OBS\n.*?\n  END\n(END tag_enforcer)} $text "\n$obstruction\\1" text] != 1} {
        error "no obstruction section in the abstract"
    }
    set file [open $handoff/tag_enforcer.lef w]
    puts -nonewline $file $text
    close $file
    file delete $handoff/tag_enforcer.lef.tmp

    # -----------------------------------------------------------------------
    # Netlists, layout and parasitics
    # -----------------------------------------------------------------------
    set physical_only {TAPCELL* FILLER* DECAP*}
    write_verilog -remove_cells $physical_only $handoff/tag_enforcer.v
    write_verilog -include_pwr_gnd -remove_cells $physical_only $handoff/tag_enforcer_pg.v
    write_verilog -include_pwr_gnd $handoff/tag_enforcer_physical.v
    file copy -force $flow_dir/final.gds  $handoff/tag_enforcer.gds
    file copy -force $flow_dir/final.spef $handoff/tag_enforcer.spef

    # -----------------------------------------------------------------------
    # Spare cells
    # -----------------------------------------------------------------------
    write_spare_list $handoff/tag_enforcer_spares.txt

    # -----------------------------------------------------------------------
    # Constraints and timing models
    # -----------------------------------------------------------------------
    foreach mode {func shift} {
        session HANDOFF_MODE $mode
    }
    foreach corner {SS_aged TT FF} {
        session HANDOFF_CORNER $corner
    }

    # -----------------------------------------------------------------------
    # Manifest
    # -----------------------------------------------------------------------
    set views {
        tag_enforcer.gds          "layout, memories as empty cells under their LEF names"
        tag_enforcer.lef          "abstract: signal pins on M4 and M5, supply pins on M9, obstructions over the block on M1 to M8"
        tag_enforcer_SS_aged.lib  "timing model at SS aged (cell delays +7%), 0.63 V, 100 C"
        tag_enforcer_TT.lib       "timing model at TT, unaged"
        tag_enforcer_FF.lib       "timing model at FF, unaged"
        tag_enforcer.v            "netlist without supplies and without taps, fill and decaps"
        tag_enforcer_pg.v         "netlist with supplies, without taps, fill and decaps"
        tag_enforcer_physical.v   "netlist with supplies and every cell, taps, fill and decaps included"
        tag_enforcer.spef         "parasitics of the routed wires, for maximum and minimum RC alike"
        tag_enforcer_func.sdc     "flat constraints of mode func (scan_en 0, clk 0.943 ns, ref_clk 40 ns)"
        tag_enforcer_shift.sdc    "flat constraints of mode shift (scan_en 1, both clocks 10 ns)"
        tag_enforcer_spares.txt   "spare cells for metal-only fixes: instance, master, centre x and y (um), cluster"
    }
    set database_hash [string range [lindex [exec sha256sum $flow_dir/final.odb] 0] 0 11]

    set manifest [open $handoff/MANIFEST.txt w]
    puts $manifest "tag_enforcer hand-off views, generated by flow/handoff.tcl"
    puts $manifest ""
    puts $manifest [format "%-10s %s" run $run_name]
    puts $manifest [format "%-10s %s" commit $commit]
    puts $manifest [format "%-10s %s" database "final.odb of the flow's build folder, sha256 $database_hash, with final.spef and final.gds beside it"]
    puts $manifest ""
    puts $manifest [format "%-26s %-12s %-12s %s" file bytes sha256 content]
    foreach {name content} $views {
        set path $handoff/$name
        if {![file exists $path]} { error "view $name was not written" }
        set hash [string range [lindex [exec sha256sum $path] 0] 0 11]
        puts $manifest [format "%-26s %-12d %-12s %s" $name [file size $path] $hash $content]
    }
    puts $manifest ""
    puts $manifest "The SPEF is the one extraction of the flow. The kit's rcx rules (rcx_patterns.rules) hold a single"
    puts $manifest "process corner (DensityModel 0), so no separate maximum or minimum RC file can be extracted, and this"
    puts $manifest "one serves both. The memories have a typical view only, so the block's timing through them is an"
    puts $manifest "estimate at every corner. The models' port arcs start or end at registers and pass no memory."
    close $manifest
    puts [exec cat $handoff/MANIFEST.txt]
}
