# ---------------------------------------------------------------------------
# tag_enforcer.toml : sign-off configuration of the tag enforcer
# ---------------------------------------------------------------------------
include = ["signoff/tag_enforcer.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"
patience = 3

# Build folder of the flow; a trial layout can be judged with -D flow=NAME
[vars]
flow = "flow"

[files]
synth = "build/$flow/synth.v"
odb   = "build/$flow/final.odb"
gds   = "build/$flow/final.gds"

# Aged slow corner from the grade's setup script
[[corner]]
name = "SS_aged"
lib  = ["build/grade/lib/asap7sc7p5t_*_SS_aged_*.lib"]

[[mode]]
name = "func"
sdc  = ["constraints/tag_enforcer_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tag_enforcer_shift.sdc"]

# Memories, with plain-write simulation models
[[macro]]
name  = "fakeram_256x128"
lib   = { SS_aged = "build/grade/lib/fakeram_256x128_SS_aged.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
lib   = { SS_aged = "build/grade/lib/fakeram7_64x256_SS_aged.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_128x64"
lib   = { SS_aged = "build/grade/lib/fakeram7_128x64_SS_aged.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["rtl/models/fakeram7_128x64.sv"]

# ---------------------------------------------------------------------------
# Bench with assertions inside the unit
# ---------------------------------------------------------------------------
# The design's bench also runs on netlists, so it never reaches inside the
# unit. The same runs are repeated here with the fragment port assertions
# bound into lookup control, which has an instance of its own only in the
# RTL, so the assertions are idle in the flattened mutant builds.
[[extra_bench]]
top      = "tag_enforcer_tb"
files    = ["tb/tag_enforcer_tb.sv", "tb/lookup_control_checks.sv"]
plusargs = ["+test=workload", "+test=latency", "+test=config", "+test=fragments", "+test=backpressure",
            "+test=reset_core", "+test=reset_ref", "+test=options", "+test=malformed", "+test=random"]

# ---------------------------------------------------------------------------
# Crossings and inserted scan
# ---------------------------------------------------------------------------
# The aging tick toggles once a reference period and is synchronized into the
# core domain, where the fragment state turns each change into a tick. The
# toggle flop is named after the net it drives (tick_toggle), as synthesis
# names every flop after its output.
[[crossing]]
scheme = "synchroniser"
from   = ["tick_toggle"]
reason = "aging tick toggle from ref_clk, two-stage synchronizer in the fragment state"

# Scan flops and chains are stitched after placement, so the synthesized
# netlist has plain flops and scan_out tied low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after placement"
