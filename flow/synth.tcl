# ---------------------------------------------------------------------------
# synth.tcl : Yosys synthesis for the aged slow corner
# ---------------------------------------------------------------------------
# yosys -c flow/synth.tcl, with GRADE_SETTINGS, RTL_FILES, FLOW_DIR set.

yosys -import
source $env(GRADE_SETTINGS)
set top      tag_enforcer
set flow_dir $env(FLOW_DIR)
set reports  $flow_dir/reports
file mkdir $reports

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# Mapping uses LVT and RVT only. SLVT is left to timing repair after
# placement, where its share can be held to a quarter of the cells.
proc vt_libs {flavour} {
    lsearch -all -inline $::grade(slow_libs) "*_${flavour}_*"
}
set map_libs  [concat [vt_libs LVT] [vt_libs RVT]]
set flop_lib  [lsearch -inline [vt_libs LVT] *SEQ*]
set all_libs  [concat $map_libs $grade(slow_macros)]

# DFFHQx4 has no scan twin, so it is barred along with the kit's usual list.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQNx1*} {
    lappend dont_use -dont_use $pattern
}
set liberty_args {}
foreach lib $map_libs { lappend liberty_args -liberty $lib }

foreach lib $all_libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ---------------------------------------------------------------------------
# RTL
# ---------------------------------------------------------------------------
set slang_args [list --top $top --keep-hierarchy --ignore-assertions -D SYNTHESIS]
if {[info exists env(HASH_COLUMNS)] && $env(HASH_COLUMNS) ne ""} {
    lappend slang_args -G HASH_COLUMNS=$env(HASH_COLUMNS)
}
foreach macro $grade(macros) { lappend slang_args --blackboxed-module $macro }
read_slang {*}$slang_args {*}$env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# The hash arrays keep their own module so that the floorplan can fence
# them by instance name. Everything else is flattened into the top.
set hash_modules [lsearch -all -inline [tee -q -s result.string select -list-mod *] {gf_hash*}]
if {![llength $hash_modules]} { error "no gf_hash module found in the RTL" }
foreach module $hash_modules {
    setattr -mod -set keep_hierarchy 1 $module
}

# ---------------------------------------------------------------------------
# Coarse synthesis
# ---------------------------------------------------------------------------
# Arrays become one register per word before synthesis. Its memory passes
# would merge words into wide registers (ip_words as two 64-bit words), whose
# flops then bear the names of other RTL registers.
yosys proc
memory_collect
memory_map
opt_clean

# FSM recoding stays off. One-hot state flops leave the RTL state registers
# without partners, and the rtl check then loses every register they feed.
synth -top $top -flatten -noabc -nofsm
opt -purge

# Flops are named after the RTL register bits they hold
splitnets
yosys rename -wire t:*DFF*

# ---------------------------------------------------------------------------
# Flops
# ---------------------------------------------------------------------------
dfflibmap -liberty $flop_lib {*}$dont_use
opt

# ---------------------------------------------------------------------------
# Logic mapping
# ---------------------------------------------------------------------------
set period_ps 943
set script [open $flow_dir/abc.script w]
puts $script "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $script
set constraints [open $flow_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx4_ASAP7_75t_R\nset_load 5"
close $constraints

setundef -zero
abc -script $flow_dir/abc.script {*}$liberty_args {*}$dont_use -D $period_ps -constr $flow_dir/abc.constr
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ---------------------------------------------------------------------------
# Reports and netlist
# ---------------------------------------------------------------------------
tee -o $reports/synth_check.txt check -mapped
tee -o $reports/synth_stat.txt stat -top $top {*}$liberty_args -liberty [lindex $grade(slow_macros) 0] -liberty [lindex $grade(slow_macros) 1] -liberty [lindex $grade(slow_macros) 2]
write_verilog -noattr -noexpr -nohex -nodec $flow_dir/synth.v
