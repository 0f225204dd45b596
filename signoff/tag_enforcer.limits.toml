# Tunnel tag enforcement unit: the specification's limits at the long-life grade

kind = "block"
kit  = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 instances

# Corners. The slow one is the grade's aged copy of SS (0.63 V, 100 C, cell delays +7%);
# its Liberty comes from the grade's setup script, named in the project's configuration.
[[corner]]
name = "SS_aged"
role = "slow"
rc   = "max"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"
rc   = "min"

[timing]
max_slew_ns = 0.080            # data transition cap of the grade; clock nets 0.050 in the SDC

# Clocks: core 1.06 GHz, reference 25 MHz asynchronous, both shifted at 100 MHz in scan
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["ref_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk", "ref_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Ports: ingress 65% outside the unit, egress 40%, scan and the rest 40% of their clock
[[timing.port]]
name = ["in_ready"]
modes = ["func"]
output_pct = [0.0, 65.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_pct = [0.0, 65.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["out_ready"]
modes = ["func"]
input_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 2.0
clock_slew_ps = 50

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static drop is judged with the memories' assumed power
[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram7_128x64 = 2.0

# Throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_min_frame_cycles"
max = 8.0

[[goal]]
figure = "bench_long_beat_cycles"
max = 1.0

[[goal]]
figure = "bench_first_beat_cycles"
max = 18.0

# Outline at RTL freeze: the 3:2 core at 52% starting utilization with its
# 2.16 um margins (35,607.9 um2 core and 37,287.5 um2 die at the freeze)
[[goal]]
figure = "die_area_um2"
max = 37300.0
