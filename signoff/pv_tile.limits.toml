# pv_tile: one solver tile of the photovoltaic array engine, hardened once, placed eight times
kind = "block"
kit = "asap7"
cells = 74000                       # planned ceiling: twice the estimate of 37,000 cells with two lanes

[limits]
ir_drop_pct = 0.5                   # the tile's share of the 2.5% per rail; the top holds 2.0%

[routing]
top_layer = "M5"                    # tiles route signals on M1 to M5
top_supply_layer = "M6"             # supply pins on M6, joined from the top's mesh

[timing]

# core clock, 1.2 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

# scan shift, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[power]
macro_mw.fakeregfile_128x64 = 2.0   # per 128x64 register file, for IR analysis

# outline of the solver mended for partially shaded strings, by the rule of the specification's outline: the tile's
# cells at 68% of the core left for standard cells, about 106.9 x 190.8 um at a height of 1.80 times the width
[[goal]]
figure = "die_area_um2"
max = 20400
