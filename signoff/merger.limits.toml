# Sequence-gap merger: the specification's limits for the flat block

kind = "block"
kit = "asap7"
cells = 100000                 # ceiling at twice the 50,000-instance estimate

[limits]
ir_drop_pct = 3                # per rail, static

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_256x32 = 1.2
macro_mw.fakeram_256x128 = 3.5

[timing]
max_delay_ns = 0.94            # reset inputs to their synchronizers

# clocks: 1.0625 GHz core, divided by 2 and 4; 3% setup and 10 ps hold uncertainty

[[timing.clock]]
name = "clk_core"
modes = ["func", "shift"]
period_ns = 0.941176
uncertainty_ns = [0.010, 0.02824]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 1.882353
uncertainty_ns = [0.010, 0.05648]

[[timing.clock]]
name = "clk_qtr"
modes = ["func"]
period_ns = 3.764706
uncertainty_ns = [0.010, 0.11295]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

# ports: feeds across a channel, export to an abutting neighbor

[[timing.port]]
name = "feed_*"
modes = ["func"]
input_ns = [0.0, 0.94]
output_ns = [0.0, 0.94]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "export_*"
modes = ["func"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# throughput and latency from the testbench

[[goal]]
figure = "bench_feed_rate_permille"
min = 1000

[[goal]]
figure = "bench_inorder_latency_cycles"
max = 20

# outline frozen at RTL freeze: the L at 52% utilization, bounding box 339.12 x 213.84 um

[[goal]]
figure = "die_area_um2"
max = 72518
