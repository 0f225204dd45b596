# ---------------------------------------------------------------------------
# check_handoff.tcl : one hand-off view read back by its tool
# ---------------------------------------------------------------------------
# Run by scripts/check_handoff.sh, in openroad for HANDOFF_CHECK abstract,
# netlist and model, and in sta for constraints.

set handoff  $env(HANDOFF_DIR)
set platform $env(FLOW_HOME)/platforms/asap7
set check    $env(HANDOFF_CHECK)
source $env(GRADE_SETTINGS)

set failures 0
proc verdict {item passed detail} {
    puts [format "%-5s %-26s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
    if {!$passed} { incr ::failures }
}

proc finish {} {
    puts [expr {$::failures ? "VIEW FAIL ($::failures)" : "VIEW PASS"}]
    exit [expr {$::failures ? 1 : 0}]
}

# Signal pins of the abstract, read as text so that sta can use them too
proc lef_signal_pins {} {
    set file [open $::handoff/tag_enforcer.lef]
    set pins {}
    set name ""
    foreach line [split [read $file] \n] {
        if {[regexp {^  PIN (\S+)$} $line -> name]} continue
        if {$name ne "" && [regexp {^    USE (\w+) ;} $line -> use]} {
            if {$use eq "SIGNAL"} { lappend pins $name }
            set name ""
        }
    }
    close $file
    return [lsort $pins]
}

proc compare_pins {item names} {
    set lef [lef_signal_pins]
    set names [lsort $names]
    set extra   [lmap name $names { expr {$name in $lef ? [continue] : $name} }]
    set missing [lmap name $lef { expr {$name in $names ? [continue] : $name} }]
    set detail "[llength $names] pins against [llength $lef] in the abstract"
    if {[llength $missing]} { append detail ", missing [lrange $missing 0 4]" }
    if {[llength $extra]} { append detail ", extra [lrange $extra 0 4]" }
    verdict $item [expr {[llength $lef] > 0 && ![llength $extra] && ![llength $missing]}] $detail
}

proc um {value} { format %.3f [expr {$value / 1000.0}] }

# The instance that drives a pin through buffers and inverters, the first
# one whose name matches, or an empty string
proc driver_through_buffers {pin pattern} {
    for {set depth 0} {$depth < 50} {incr depth} {
        set net [$pin net]
        if {$net eq "NULL"} { return "" }
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} { return "" }
        set inst [[lindex $drivers 0] instance]
        if {[string match $pattern [get_property $inst ref_name]]} { return $inst }
        set pin [$inst find_pin A]
        if {$pin eq "NULL"} { return "" }
    }
    return ""
}

proc launcher_of {pin} { driver_through_buffers $pin *DF* }

# The register that drives an output port (through the port's own net and
# buffers), or an empty string
proc port_launcher {name} {
    set net [get_nets -quiet $name]
    if {![llength $net]} { return "" }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} { return "" }
    set inst [[lindex $drivers 0] instance]
    if {[string match *DF* [get_property $inst ref_name]]} { return $inst }
    set input [$inst find_pin A]
    if {$input eq "NULL"} { return "" }
    launcher_of $input
}

# A register clocked through an ICG whose SE is at 1
proc held_open {register} {
    if {$register eq "" || [$register find_pin CLK] eq "NULL"} { return 0 }
    set gate [driver_through_buffers [$register find_pin CLK] ICG*]
    expr {$gate ne "" && [sta::pin_sim_logic_value [$gate find_pin SE]] eq "1"}
}

switch $check {
    abstract {
        # -------------------------------------------------------------------
        # Abstract with the technology LEF
        # -------------------------------------------------------------------
        read_lef $platform/lef/asap7_tech_1x_201209.lef
        read_lef $handoff/tag_enforcer.lef
        set master [[ord::get_db] findMaster tag_enforcer]
        verdict master [expr {$master ne "NULL" && [$master isBlock]}] "tag_enforcer as a block"
        if {$master eq "NULL"} finish
        set width  [$master getWidth]
        set height [$master getHeight]
        verdict size [expr {$width > 0 && $height > 0}] "[um $width] x [um $height] um"

        set layers {}
        set outside 0
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    dict lappend layers [$mterm getSigType] [[$box getTechLayer] getName]
                    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height} { incr outside }
                }
            }
        }
        set signal_layers [lsort -unique [dict get $layers SIGNAL]]
        set supply_layers [lsort -unique [concat [dict get $layers POWER] [dict get $layers GROUND]]]
        verdict signal_pins [expr {[llength [lef_signal_pins]] > 0 && [lsearch -not -inline $signal_layers {M[1-7]}] eq ""}] \
            "[llength [lef_signal_pins]] pins on [join $signal_layers {, }]"
        verdict supply_pins [expr {$supply_layers eq "M9"}] "VDD and VSS on [join $supply_layers {, }]"
        verdict pins_inside [expr {$outside == 0}] "$outside pin shapes beyond the outline"

        # Every layer from M1 to M7 must be blocked over the whole block.
        set covered {}
        foreach box [$master getObstructions] {
            if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
                lappend covered [[$box getTechLayer] getName]
            }
        }
        set open [lmap layer {M1 M2 M3 M4 M5 M6 M7} { expr {$layer in $covered ? [continue] : $layer} }]
        verdict obstructions [expr {![llength $open]}] \
            "whole block on [join [lsort -unique $covered] {, }]; open: [expr {[llength $open] ? $open : {none}}]"
        finish
    }

    netlist {
        # -------------------------------------------------------------------
        # Netlist with supplies against the kit's cell LEFs
        # -------------------------------------------------------------------
        set netlist $env(HANDOFF_NETLIST)
        read_lef $platform/lef/asap7_tech_1x_201209.lef
        foreach flavour {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
        foreach lef $grade(macro_lefs) { read_lef $lef }
        read_verilog $handoff/$netlist
        link_design tag_enforcer
        set block [ord::get_db_block]

        set physical 0
        set loose 0
        foreach inst [$block getInsts] {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} { incr physical }
            foreach iterm [$inst getITerms] {
                set kind [[$iterm getMTerm] getSigType]
                if {$kind ni {POWER GROUND}} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getName] ne [expr {$kind eq "POWER" ? "VDD" : "VSS"}]} { incr loose }
            }
        }
        set cells [llength [$block getInsts]]
        verdict linked [expr {$cells > 0}] "$cells instances"
        if {$netlist eq "tag_enforcer_physical.v"} {
            verdict physical_cells [expr {$physical > 0}] "$physical taps, fill and decaps"
        } else {
            verdict physical_cells [expr {$physical == 0}] "$physical taps, fill and decaps"
        }
        verdict supplies [expr {$loose == 0}] "$loose supply pins off VDD or VSS"
        set names [lmap bterm [$block getBTerms] { $bterm getName }]
        verdict supply_ports [expr {"VDD" in $names && "VSS" in $names}] "VDD and VSS among the ports"
        compare_pins ports [lsearch -all -inline -not -regexp $names {^(VDD|VSS)$}]
        puts "FIGURE instances $netlist $cells"
        finish
    }

    model {
        # -------------------------------------------------------------------
        # Timing model in a wrapper with the abstract
        # -------------------------------------------------------------------
        set corner $env(HANDOFF_CORNER)
        switch $corner {
            SS_aged { set flop_library [lsearch -inline $grade(slow_libs) *SEQ_RVT_SS_aged*] }
            default { set flop_library $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib }
        }
        read_lef $platform/lef/asap7_tech_1x_201209.lef
        read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
        read_lef $handoff/tag_enforcer.lef
        read_liberty $flop_library
        read_liberty $handoff/tag_enforcer_$corner.lib

        set cell [get_lib_cells -quiet tag_enforcer_$corner/tag_enforcer]
        verdict library [expr {[llength $cell] == 1}] "tag_enforcer_$corner/tag_enforcer"
        if {![llength $cell]} finish
        set ports {}
        foreach port [get_lib_pins tag_enforcer_$corner/tag_enforcer/*] {
            if {![$port is_bus] && ![$port is_pwr_gnd]} { lappend ports [get_name $port] }
        }
        compare_pins ports [lsearch -all -inline -not -regexp $ports {^(VDD|VSS)$}]

        # One register launches into the block and one captures from it.
        set wrapper [file join $env(HANDOFF_WORK) wrapper_$corner.v]
        set file [open $wrapper w]
        puts $file "module handoff_wrapper (input clk, input d, output q);"
        puts $file "  wire launch_q;"
        puts $file "  wire block_out;"
        puts $file "  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .QN(launch_q));"
        puts $file "  tag_enforcer block (.clk(clk), .in_valid(launch_q), .out_valid(block_out));"
        puts $file "  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(block_out), .QN(q));"
        puts $file "endmodule"
        close $file
        read_verilog $wrapper
        link_design handoff_wrapper

        create_clock -name clk -period 943 [get_ports clk]
        set_input_delay 0 -clock clk [get_ports d]
        set_output_delay 0 -clock clk [get_ports q]

        set arcs [llength [get_timing_edges -from [get_pins block/clk]]]
        verdict arcs [expr {$arcs > 0}] "$arcs arcs from clk"
        if {[catch {get_timing_edges -from [get_pins block/clk] -to [get_pins block/out_valid]} edge]} { set edge {} }
        if {[llength $edge] == 1} {
            set clock_to_output [get_property $edge delay_max_rise]
            if {[string is double -strict $clock_to_output]} { set clock_to_output [format %.1f $clock_to_output] }
            verdict clock_to_output [string is double -strict $clock_to_output] "clk to out_valid $clock_to_output ps"
            puts "FIGURE clock_to_output $corner $clock_to_output"
        } else {
            verdict clock_to_output 0 "no arc from clk to out_valid"
        }

        foreach {item through} {into_block in_valid out_of_block out_valid} {
            set paths [find_timing_paths -through [get_pins block/$through] -path_delay max]
            set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]
            verdict $item [expr {[string is double -strict $slack] && abs($slack) < 1e6}] \
                "register path through $through, slack [expr {$slack eq "" ? "none" : [format %.1f $slack]}] ps"
            report_checks -through [get_pins block/$through] -path_delay min_max -digits 1
        }
        finish
    }

    constraints {
        # -------------------------------------------------------------------
        # Constraints with the netlist and parasitics in OpenSTA
        # -------------------------------------------------------------------
        set mode $env(HANDOFF_MODE)
        set sdc  $handoff/tag_enforcer_$mode.sdc

        # The file must stand alone: no source, no read and no absolute path.
        set file [open $sdc]
        set text [read $file]
        close $file
        set outside {}
        set number 0
        foreach line [split $text \n] {
            incr number
            if {[regexp {^\s*(source|read_\w+|open|exec)\M} $line] || [regexp {(^|[\s\{\"\[])/[A-Za-z]} $line]} {
                lappend outside "line $number: [string range $line 0 60]"
            }
        }
        verdict self_contained [expr {![llength $outside]}] \
            [expr {[llength $outside] ? [join [lrange $outside 0 2] {; }] : "reads nothing outside the hand-off folder"}]

        suppress_msg 1212
        foreach library [concat $grade(slow_libs) $grade(slow_macros)] { read_liberty $library }
        read_verilog $handoff/tag_enforcer.v
        link_design tag_enforcer
        compare_pins ports [lmap port [get_ports *] { get_full_name $port }]

        read_spef $handoff/tag_enforcer.spef
        cd $handoff
        read_sdc $sdc

        # Drivers without a load (the tree's dummy loads) have no parasitics.
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set annotation [sta::redirect_string_end]
        set unloaded 0
        set bare {}
        foreach line [split $annotation \n] {
            if {![regexp {^ (\S+)$} $line -> name]} continue
            set net [[get_pins $name] net]
            if {$net eq "NULL" || ([llength [get_pins -of_objects $net]] == 1 && ![llength [get_ports -quiet -of_objects $net]])} {
                incr unloaded
            } else {
                lappend bare $name
            }
        }
        verdict parasitics [expr {[regexp {Found \d+ unannotated} $annotation] && ![llength $bare]}] \
            "[expr {[llength $bare] ? "[llength $bare] loaded drivers unannotated, [lrange $bare 0 2]" : "every loaded driver annotated"}], $unloaded drivers without a load"

        # OpenSTA passes no clock edge through an ICG whose SE is held at 1,
        # so in mode shift the registers behind the clock gates are left
        # untimed (the sign-off times them), and so are the scan inputs
        # and the scan outputs that those registers drive. Such endpoints are counted apart, and
        # any other unconstrained endpoint fails.
        sta::redirect_string_begin
        check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks
        set warnings [sta::redirect_string_end]
        set other {}
        set gated 0
        set section ""
        foreach line [split [string trim $warnings] \n] {
            if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} {
                if {$section ni {"unconstrained endpoint" "unconstrained endpoints"}} { lappend other $line }
                continue
            }
            if {[regexp {^\s+(\S+)$} $line -> name] && [string match "unconstrained*" $section]} {
                set pin [get_pins -quiet $name]
                if {[llength $pin] && ([held_open [$pin instance]] || ([$pin port_name] eq "SI" && [held_open [launcher_of $pin]]))} {
                    incr gated
                    continue
                }
                if {![llength $pin] && [held_open [port_launcher $name]]} {
                    incr gated
                    continue
                }
                lappend other $name
                continue
            }
            if {[string trim $line] ne ""} { lappend other $line }
        }
        verdict setup_checks [expr {![llength $other]}] \
            "[expr {[llength $other] ? "[llength $other] unclocked or unconstrained, [lrange $other 0 3]" : "every register clocked, every endpoint constrained"}], $gated endpoints behind clock gates held open by scan_en"
        set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
        verdict clocks [expr {$clocks eq {clk ref_clk}}] "clocks $clocks"

        set setup [sta::worst_slack -max]
        set hold  [sta::worst_slack -min]
        verdict timed [expr {[string is double -strict $setup] && [string is double -strict $hold] && abs($setup) < 1e6}] \
            [format "setup %.1f ps, hold %.1f ps at SS_aged" $setup $hold]
        report_checks -path_delay min_max -digits 1
        finish
    }

    default {
        error "unknown HANDOFF_CHECK $check"
    }
}
