# Lander-FRE slice partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 120000                 # twice the estimate of 60,000 at 16 pending-window slots

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7353             # 1.36 GHz base revision
uncertainty_ns = [0.008, 0.02205]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.3]

[limits]
ir_drop_pct = 2.0              # the slice's share of 3% a rail; the top has 1%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0

# Outline at RTL freeze, sized for 56% utilisation
[[goal]]
figure = "die_area_um2"
max = 58940                    # 183.276 x 321.570 um
