include = ["signoff/d2d_adapter.limits.toml", "flow/d2d_adapter/power_sources.toml"]
design = "designs/d2d_adapter_rev13.json"
patience = 3

[vars]
kit = "build/kit_update/platform"

[files]
synth = "build/d2d_adapter_rev13/synth.v"
def = "build/d2d_adapter_rev13/final.def"
gds = "build/d2d_adapter_rev13/final.gds"

# the updated kit: cell LEFs without the withdrawn cells, and the updated extraction rules at every corner
[platform]
lef = ["$kit/lef/asap7_tech_1x_201209.lef", "$kit/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$kit/lef/asap7sc7p5t_28_L_1x_220121a.lef", "$kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
gds = ["$kit/gds/asap7sc7p5t_28_R_220121a.gds", "$kit/gds/asap7sc7p5t_28_L_220121a.gds",
       "$kit/gds/asap7sc7p5t_28_SL_220121a.gds"]

[[corner]]
name = "SS"
role = "slow"
lib = ["$kit/lib/NLDM/asap7sc7p5t_*_SS_nldm_*"]
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = ["$kit/lib/NLDM/asap7sc7p5t_*_TT_nldm_*"]
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = ["$kit/lib/NLDM/asap7sc7p5t_*_FF_nldm_*"]
rcx = "$kit/rcx_patterns.rules"

# revision 1.2's abstract of the block, which chip integration keeps
[frozen]
start = "build/d2d_adapter_map_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new base-layer revision laid out anew on the updated kit: chip integration sees revision 1.2's outline, pins and pin order"

[[mode]]
name = "func"
sdc = ["constraints/d2d_adapter/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/d2d_adapter/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "lane_module"
lef = "build/lane_module_rev13/views/lane_module.lef"
gds = "build/lane_module_rev13/final.gds"
report = "build/lane_module_rev13/signoff/report.json"
lib = { slow = "build/lane_module_rev13/views/lane_module_slow.lib", typical = "build/lane_module_rev13/views/lane_module_typical.lib", fast = "build/lane_module_rev13/views/lane_module_fast.lib" }

# drivers and loads of every port: the neighbours' port cells
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# scan ports, 40% of the period of their chain's clock in either mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# functional ports keep their budgets while the clocks run at 10 ns for shift
[[timing.port]]
name = ["phy_rx_*"]
modes = ["shift"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = ["phy_tx_*"]
modes = ["shift"]
output_ns = [0.0, 0.424]

[[timing.port]]
name = ["st_*"]
modes = ["shift"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

[[timing.port]]
name = ["mesh_*"]
modes = ["shift"]
input_ns = [0.0, 0.472]
output_ns = [0.0, 0.472]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops after the floorplan and stitched into nine chains by placement"

# clock-domain crossings between reg_clk and core_clk
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.first_stage", "u_core_reset.u_sync.second_stage"]
reason = "the core reset is released through its own synchroniser on core_clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.first_stage", "u_reg_reset_sync.second_stage"]
reason = "the register port's reset is released through its own synchroniser on reg_clk"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.control_rst_n"]
reason = "the synchronised core reset reaches reg_clk only through the register port's ready synchroniser, which answers requests as dropped while the core is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.busy", "u_reg_port.done", "u_reg_port.request_level"]
reason = "the register port's four-phase handshake: request level into core_clk, busy and done back into reg_clk, each through a sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.write", "u_reg_port.address", "u_reg_port.wdata"]
to = ["u_reg_port.access_write", "u_reg_port.access_address", "u_reg_port.access_wdata"]
reason = "request fields held on reg_clk from before the request level rises until it falls, taken on core_clk when the synchronised request is accepted"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.response_data", "u_reg_port.response_dropped"]
to = ["u_reg_port.reg_rdata", "u_reg_port.dropped"]
reason = "response held on core_clk while done is set, taken on reg_clk when the synchronised done finishes the request"
