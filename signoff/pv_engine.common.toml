[[mode]]
name = "func"
sdc = ["constraints/pv_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pv_engine.shift.sdc"]

# the kit ships no usable model of either memory, so the project writes its own
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "pv_tile"
lef = "build/pv_tile/views/pv_tile.lef"
gds = "build/pv_tile/6_final.gds"
lib = { slow = "build/pv_tile/views/pv_tile_SS.lib", typical = "build/pv_tile/views/pv_tile_TT.lib", fast = "build/pv_tile/views/pv_tile_FF.lib" }

# budgets of the ports that the specification leaves to the implementation, and of every port in shift mode
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rg_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2]
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 10

[[timing.port]]
name = "lk_*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fs_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rg_in*"
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rg_rst_n"
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rg_out*"
modes = ["shift"]
output_ns = [0.0, 4.5]
load_ff = 10

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.transfer_request*", "u_ring.load_grant*"]
to = ["u_cfg.u_ring_sync.stage1*"]
reason = "the ring's commit request and load grant, levels into the core's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.core_ack*", "u_cfg.core_load_request*"]
to = ["u_ring.u_handshake_sync.stage1*"]
reason = "the core's acknowledgement and load request, levels into the ring's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.core_status*"]
to = ["u_ring.u_status_sync.stage1*"]
reason = "the core's status flags, each a level from a register, into the ring's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held_*"]
gated_by = ["u_cfg.u_ring_sync.stage2*"]
reason = "the held set stands still while the ring grants the load, and the core reads it only behind the synchronized grant"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after a first placement, and the tiles' chains are joined to the ports then"
