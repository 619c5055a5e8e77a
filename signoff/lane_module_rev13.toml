include = "signoff/lane_module.limits.toml"
design = "designs/lane_module_rev13.json"

[vars]
kit = "build/kit_update/platform"

[files]
synth = "build/lane_module_rev13/synth.v"
def = "build/lane_module_rev13/final.def"
gds = "build/lane_module_rev13/final.gds"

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

# revision 1.2's abstract, which chip integration keeps
[frozen]
start = "build/lane_module_map_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new base-layer revision laid out anew on the updated kit: the top and chip integration see revision 1.2's outline, pins and pin order"

[[mode]]
name = "func"
sdc = ["constraints/lane_module/func_rev13.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_module/shift_rev13.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[power]
# the 3 mW of each SRAM less the 2.979 mW that its view gives at the workload
macro_mw.fakeram_256x64 = 0.021

# partition port budgets, as in the frozen configuration (Lane module port budgets)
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
reason = "FIFO words, read 1 - u to 4 + u core cycles after their write at a read point that training sets from the synchronised round mark, and bounded at half a period into R1"
