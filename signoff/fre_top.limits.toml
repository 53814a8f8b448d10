# Lander-FRE top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 60000                  # twice the estimate of 30,000 at the top

[timing]
max_delay_ns = 0.7353          # one core period on the timebase and reset crossings

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7353             # 1.36 GHz base revision
uncertainty_ns = [0.008, 0.02205]

[[timing.clock]]
name = "tb_clk"
modes = ["func"]
period_ns = 10.0               # 100 MHz chip timebase
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.3]

# Parser interface, west edge
[[timing.port]]
name = "in_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Lookup interface, east edge
[[timing.port]]
name = "out_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Test and other ports
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[limits]
ir_drop_pct = 1.0              # the top's share of 3% a rail; each slice has 2%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.5

[[goal]]
figure = "bench_ingress_per_cycle"   # FIGURE ingress_per_cycle, sustained workload
min = 1.0

[[goal]]
figure = "bench_passthrough_cycles"  # FIGURE passthrough_cycles, run without contention
max = 18

# Outline at RTL freeze: four slices in a row over the spine, 2:1
[[goal]]
figure = "die_area_um2"
max = 295250                   # 768.4 x 384.2 um
