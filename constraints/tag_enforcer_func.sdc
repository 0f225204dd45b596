# ---------------------------------------------------------------------------
# tag_enforcer_func.sdc : functional mode constraints
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
set core_period      943
set reference_period 40000

create_clock -name clk     -period $core_period      [get_ports clk]
create_clock -name ref_clk -period $reference_period [get_ports ref_clk]

# ---------------------------------------------------------------------------
# Test controls
# ---------------------------------------------------------------------------
# Scan enable is held low for functional sign-off. The flow sets
# scan_enable_free, so that shift paths through the scan muxes also get
# hold repair in the one flow run.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Scan enable changes only between shift and capture, a 10 ns shift
    # cycle apart. Held to the core period, its 8,000-pin net would make
    # every scan flop critical and meet ref_clk edges 7 ps apart.
    set_max_delay 10000 -from [get_ports scan_en]
}

source [file join [file dirname [info script]] tag_enforcer_common.sdc]

# ---------------------------------------------------------------------------
# Reference clock crossing
# ---------------------------------------------------------------------------
# The aging tick toggle enters the core through a two-stage synchronizer.
# Its path is bounded to one core period and its hold check is dropped,
# because the two clocks have no phase relation.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks clk]
# Hold has no meaning between the asynchronous clocks.
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks clk]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# Each port budget counts from one reference register, the one nearest the
# mean clock arrival. The sign-off times one corner a session and so takes
# the register nearest that corner's mean. The flow's repair sessions load
# the slow and the fast corner together, where at_mean_arrival would take the
# register nearest both means at once; they set ::port_reference_corner and
# take the register nearest the slow corner's mean, as the sign-off does at
# SS_aged (Tag Enforcer Design Review, L11). The sign-off, the hand-off views
# and their read-back read this file without that variable.
source /opt/signoff/sdc.tcl
if {[info exists ::port_reference_corner]} {
    set core_clock      [corner_mean_reference clk $::port_reference_corner]
    set reference_clock [corner_mean_reference ref_clk $::port_reference_corner]
} else {
    set core_clock      [at_mean_arrival clk]
    set reference_clock [at_mean_arrival ref_clk]
}

# Ingress stream: 65% of the cycle is spent outside
set ingress_inputs [get_ports {in_valid in_data[*] in_sop in_eop in_empty[*] in_error in_template[*] in_wlan[*]}]
set_input_delay  {*}$core_clock -max [expr {0.65 * $core_period}] $ingress_inputs
set_input_delay  {*}$core_clock -min 0 $ingress_inputs
set_output_delay {*}$core_clock -max [expr {0.65 * $core_period}] [get_ports in_ready]
set_output_delay {*}$core_clock -min 0 [get_ports in_ready]

# Egress stream: 40% outside
set egress_outputs [get_ports {out_valid out_data[*] out_sop out_eop out_empty[*] out_error out_reply out_mirror out_piece out_piece_last out_piece_offset[*] out_piece_set[*]}]
set_output_delay {*}$core_clock -max [expr {0.40 * $core_period}] $egress_outputs
set_output_delay {*}$core_clock -min 0 $egress_outputs
set_input_delay  {*}$core_clock -max [expr {0.40 * $core_period}] [get_ports out_ready]
set_input_delay  {*}$core_clock -min 0 [get_ports out_ready]

# Resets and scan: 40% of their own clock. Chain 15 holds the reference
# domain's registers, the other chains the core's.
set core_inputs  [get_ports {rst_n scan_en}]
set core_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_inputs  {*}[get_ports "scan_in\[$chain\]"]
    lappend core_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_clock -max [expr {0.40 * $core_period}] $core_inputs
set_input_delay  {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max [expr {0.40 * $core_period}] $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

set reference_inputs [get_ports {ref_rst_n scan_in[15]}]
set_input_delay  {*}$reference_clock -max [expr {0.40 * $reference_period}] $reference_inputs
set_input_delay  {*}$reference_clock -min 0 $reference_inputs
set_output_delay {*}$reference_clock -max [expr {0.40 * $reference_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$reference_clock -min 0 [get_ports {scan_out[15]}]
