include = "signoff/pv_tile.limits.toml"
design = "designs/pv_tile.json"
# the bench runs on gate-level netlists of the whole engine; on a loaded machine one of them passed
# the default 20 minutes
patience = 2

[files]
synth = "build/pv_tile/1_synth.v"
def = "build/pv_tile/6_final.def"
gds = "build/pv_tile/6_final.gds"

# the kit's view of the register file has the wrong ports, so the project models it
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/pv_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pv_tile.shift.sdc"]

# port budgets: the top's register and wire take 60% of the period, the tile's port register the rest
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after a first placement"
