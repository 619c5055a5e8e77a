include = "signoff/lane_module.limits.toml"
design = "designs/lane_module.json"

[files]
synth = "build/lane_module/synth.v"
def = "build/lane_module/final.def"
gds = "build/lane_module/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lane_module/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_module/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[power]
# the 3 mW of each SRAM less the 2.979 mW that its view gives at the workload
macro_mw.fakeram_256x64 = 0.021

# partition port budgets: the part of each period left to the partition by
# the register on the top's side of the boundary (Lane module port budgets)
[[timing.port]]
name = ["st_*", "cfg_*", "ctl_*", "sts_*", "core_rst_n", "scan_in*", "scan_out*"]
input_ns = [0.0, 0.458]
output_ns = [0.0, 0.458]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["phy_tx_*"]
output_ns = [0.0, 0.464]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = ["phy_rx_*"]
input_ns = [0.0, 0.330]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["core_clk", "fwd_clk", "scan_en"]
driver = "BUFx4_ASAP7_75t_R"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"

# clock-domain crossings between core_clk and fwd_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_phase_fifo.round_mark"]
reason = "the forwarded write pointer's round mark, sampled on core_clk to set the read point and to watch the forwarded clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the registered core reset enters the forwarded domain only through its own reset synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_phase_fifo.g_entry[*].word"]
to = ["u_phase_fifo.read_ctl", "u_phase_fifo.read_data"]
reason = "FIFO words, read two to three core cycles after their write at a read point set from the synchronised round mark"
