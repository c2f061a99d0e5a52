# pv_engine: the photovoltaic array engine, top level with eight hardened pv_tile copies
kind = "block"
kit = "asap7"
cells = 50000                       # planned ceiling for the top's own cells: twice the estimate of 25,000

[limits]
ir_drop_pct = 2.0                   # the top's share of the 2.5% per rail; each tile holds 0.5%

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry the power mesh

[timing]

# core clock, 1.2 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

# ring clock, 100 MHz, asynchronous to clk
[[timing.clock]]
name = "rg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# scan shift, both clocks at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "rg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# converter-solver link, north edge
[[timing.port]]
name = "lk_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# frame stream from the host DMA, south edge
[[timing.port]]
name = "fs_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# register ring, south edge, on rg_clk
[[timing.port]]
name = "rg_in*"
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rg_out*"
modes = ["func"]
output_ns = [0.0, 4.5]
load_ff = 10

[[timing.port]]
name = "rg_rst_n"
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"

[power]
macro_mw.fakeram_256x64 = 3.0       # per 256x64 frame-store memory, for IR analysis

# sustained throughput: cycles between accepted requests under full load
[[goal]]
figure = "bench_step_cycles"
max = 600

# request register to result register, two lanes
[[goal]]
figure = "bench_latency_cycles"
max = 590

# outline of the solver mended for partially shaded strings, by the rule of the specification's outline: the top's
# cells at 62% of the core left for standard cells (the core less the tiles, the frame memories and their keep-outs),
# with eight tiles of the goal above in a row, give a die of about 987.9 x 197.2 um
[[goal]]
figure = "die_area_um2"
max = 194800
