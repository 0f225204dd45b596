# ---------------------------------------------------------------------------
# floorplan.tcl : core, macro row, hash regions, pins and taps
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_physical
read_timing
read_verilog $flow_dir/synth.v
link_design $top
read_constraints

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {round($value * $::dbu)} }

# ---------------------------------------------------------------------------
# Core size
# ---------------------------------------------------------------------------
# Cells and macros filled 52% of a 3:2 core at the RTL freeze. Heights step
# by 2.16 um, the common multiple of the row (0.27) and the M4 pitch
# (0.048), so that a macro flush with the north edge has its pins on track.
# The outline stays as the freeze set it (228.96 x 155.52 um core, 37,287.5
# um2 die). Derived again from the netlist after the egress fix, 0.9 um2
# over what that core held at 52%, the core took one more 0.432 um column,
# and run 16's die came to 37,357 um2, over the outline's 37,300.
set step        2.16
set margin      2.16
set core_width  228.96
set core_height 155.52

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, %.1f%% used" $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]

set core_left   $margin
set core_bottom $margin
set core_right  [expr {$margin + $core_width}]
set core_top    [expr {$margin + $core_height}]
initialize_floorplan \
    -die_area  [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top] \
    -site      asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
proc find_macro {path} {
    set pattern "^[string map {/ {[./]}} $path]\$"
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "macro $path: [llength $found] instances match" }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

# Every kit macro has its pins on its west edge, so R0 faces them west and
# MY east. The row is laid from the east edge: the templates T1 and T0, then
# the back-to-back pairs P1/P0, B3/B2 and B1/B0, each pin edge facing a
# channel. The west end of the row is the ingress strip, which B0's pins face.
set row_macros {
    u_egress/u_template1/u_macro  R0
    u_egress/u_template0/u_macro  R0
    u_policy/u_bank1/u_macro      MY
    u_policy/u_bank0/u_macro      R0
    u_binding/u_bank3/u_macro     MY
    u_binding/u_bank2/u_macro     R0
    u_binding/u_bank1/u_macro     MY
    u_binding/u_bank0/u_macro     R0
}
# Channel west of a macro, in um (multiples of the 0.432 um M5 step pair).
# Widths follow the pins that face each channel. The T0 channel takes T0's
# 521 pins, P1's 267 and below them F0's: global routing of the first
# routed trial, with 9.07 um everywhere, overflowed there and at the mouth
# of the T1 channel (521 pins) on M6 and M7 (template_rdata nets), while the
# binding and policy channels (267 + 267 pins) were clear.
set channel_after {
    u_egress/u_template1/u_macro  12.096
    u_egress/u_template0/u_macro  18.144
    u_policy/u_bank0/u_macro      8.64
    u_binding/u_bank2/u_macro     8.64
}

set row_width 0.0
foreach {path orientation} $row_macros {
    set row_width [expr {$row_width + [lindex [macro_size [find_macro $path]] 0]}]
}
set channels [tcl::mathop::+ {*}[dict values $channel_after]]
set ingress_width [expr {$core_width - $row_width - $channels}]
if {$ingress_width < 12.0} { error "core too narrow for the macro row: ingress strip $ingress_width um" }
puts [format "macro row %.2f um, channels %.2f um in all, ingress strip %.2f um" \
    $row_width $channels $ingress_width]

set x $core_right
foreach {path orientation} $row_macros {
    set inst [find_macro $path]
    lassign [macro_size $inst] width height
    set x [expr {$x - $width}]
    set left [expr {floor($x / 0.054) * 0.054}]
    place_macro -macro_name [$inst getName] -location [list $left [expr {$core_top - $height}]] -orientation $orientation
    $inst setPlacementStatus FIRM
    dict set placed $path [list $left [expr {$core_top - $height}] [expr {$left + $width}] $core_top]
    set x $left
    if {[dict exists $channel_after $path]} { set x [expr {$x - [dict get $channel_after $path]}] }
}

# The fragment store sits under T0, beside the decision logic, with its pins
# facing west. Abutting T0, its top pins met T0's lowest read data pins, and
# the router left an M4 spacing violation there (runs 6 and 7), so the two
# stand apart by both their halos.
set fragment [find_macro u_fragment/u_store/u_macro]
lassign [macro_size $fragment] width height
lassign [dict get $placed u_egress/u_template0/u_macro] template_left template_bottom
set fragment_gap 4.32
set fragment_bottom [expr {$template_bottom - $fragment_gap - $height}]
place_macro -macro_name [$fragment getName] -location [list $template_left $fragment_bottom] -orientation R0
$fragment setPlacementStatus FIRM
dict set placed u_fragment/u_store/u_macro [list $template_left $fragment_bottom [expr {$template_left + $width}] [expr {$fragment_bottom + $height}]]

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------
# Rows stop 3.24 um east and west of every macro and 2.16 um north and south
# of it (the tap step cuts them), which keeps each pin edge clear for its
# 267 pins and leaves the middle of a shared channel for buffers. Blockages
# in the channels are left out on purpose: global placement counts every
# blockage, soft or partial, against each fenced hash region, and then
# reports the regions over 100% and diverges.
set halo_x 3.24
set halo_y 2.16

# ---------------------------------------------------------------------------
# Hash regions
# ---------------------------------------------------------------------------
# Each hash array is fenced at 45% of its synthesized area (at least 48 um
# square), side by side under the binding macros, the source array west.
set binding_left  [lindex [dict get $placed u_binding/u_bank0/u_macro] 0]
set binding_right [lindex [dict get $placed u_binding/u_bank3/u_macro] 2]
set binding_mid   [expr {($binding_left + $binding_right) / 2.0}]
set region_gap    2.16
set row_bottom    [lindex [dict get $placed u_binding/u_bank0/u_macro] 1]

foreach unit {u_hash_src u_hash_dst} {
    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
        if {[string match $unit/* [$inst getName]]} {
            lappend members $inst
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
    }
    if {![llength $members]} { error "no cells found under $unit" }
    dict set hash_members $unit $members
    dict set hash_side $unit [expr {max(48.0, sqrt($area / 0.45))}]
}
set side [expr {ceil(max([dict get $hash_side u_hash_src], [dict get $hash_side u_hash_dst]) / $step) * $step}]
set region_top    [expr {$row_bottom - $halo_y - $step}]
set region_bottom [expr {$region_top - $side}]
# The west 12 um stay free for the ingress port flops, which the plan holds
# within 10 um of the west edge.
set src_left      [expr {max($core_left + 12.0, $binding_mid - $region_gap / 2.0 - $side)}]
set src_left      [expr {floor($src_left / 0.054) * 0.054}]
set dst_left      [expr {$src_left + $side + $region_gap}]

foreach {unit left} [list u_hash_src $src_left u_hash_dst $dst_left] {
    set region [odb::dbRegion_create $block $unit]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [um $left] [um $region_bottom] [um [expr {$left + $side}]] [um $region_top]
    set group [odb::dbGroup_create $region $unit]
    foreach inst [dict get $hash_members $unit] { $group addInst $inst }
    puts [format "region %s: %.2f um square at (%.2f, %.2f), %d cells" $unit $side $left $region_bottom [llength [dict get $hash_members $unit]]]
}

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------
tapcell \
    -distance         25 \
    -tapcell_master   TAPCELL_ASAP7_75t_R \
    -endcap_master    TAPCELL_ASAP7_75t_R \
    -halo_width_x     $halo_x \
    -halo_width_y     $halo_y

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Ingress on the west edge, egress on the east edge below the templates, and
# clocks, resets and scan on the south edge with the core clock at its centre.
proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
    return $names
}
set die_width  [expr {$core_right + $margin}]
set die_height [expr {$core_top + $margin}]
set east_top   [expr {[lindex [dict get $placed u_fragment/u_store/u_macro] 1] - $halo_y}]
set centre     [expr {$die_width / 2.0}]

set_io_pin_constraint -group -order -region left:* -pin_names [port_names {
    in_valid in_ready in_sop in_eop in_empty[*] in_error in_template[*] in_wlan[*] in_data[*]}]
set_io_pin_constraint -group -order -region right:[expr {$margin + 2}]-$east_top -pin_names [port_names {
    out_valid out_ready out_sop out_eop out_empty[*] out_error out_reply out_mirror out_piece out_piece_last
    out_piece_offset[*] out_piece_set[*] out_data[*]}]
set_io_pin_constraint -group -order -region bottom:[expr {$centre - 40}]-[expr {$centre - 2}] -pin_names [port_names {
    rst_n scan_en scan_in[*] scan_out[*]}]
set_io_pin_constraint -group -order -region bottom:[expr {$centre + 2}]-[expr {$centre + 30}] -pin_names [port_names {
    ref_clk ref_rst_n}]
place_pin -pin_name clk -layer M5 -location [list $centre 0.1] -pin_size {0.024 0.2}
place_pins -hor_layers M4 -ver_layers M5

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------
write_db $flow_dir/floorplan.odb
report_stage floorplan
