# ---------------------------------------------------------------------------
# finish.tcl : final database, DEF, netlist, parasitics and timing
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
load_built_stage eco
set block [ord::get_db_block]
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# ---------------------------------------------------------------------------
# Net names
# ---------------------------------------------------------------------------
# The scan enable tree names each buffer and its output net alike, which
# Verilog forbids in one scope (Icarus stops on it), so such nets take a
# suffix.
set instance_names [dict create]
foreach inst [$block getInsts] { dict set instance_names [$inst getName] 1 }
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $instance_names $name]} continue
    if {[$block findNet ${name}_net] ne "NULL"} { error "net ${name}_net exists already" }
    $net rename ${name}_net
    incr renamed
}
puts "nets renamed apart from instances: $renamed"

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches. The netlists leave out taps, fill and decaps, which have
# no function.
global_connect
write_db      $flow_dir/final.odb
write_def     $flow_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $flow_dir/final.v
write_verilog -include_pwr_gnd -remove_cells {TAPCELL* FILLER* DECAP*} $flow_dir/final_pg.v

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/final.spef
foreach corner {SS_aged FF} {
    read_spef -corner $corner $flow_dir/final.spef
}
read_constraints
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
report_stage final
report_worst_paths final 20
sta::redirect_file_begin $reports/final_electrical.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
report_clock_skew -digits 1 > $reports/final_clock.txt
report_clock_latency -digits 1 >> $reports/final_clock.txt
foreach net {VDD VSS} {
    check_power_grid -net $net
}
