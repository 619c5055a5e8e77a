include = "signoff/d2d_adapter.limits.toml"
design = "designs/d2d_adapter.json"

[files]
synth = "build/d2d_adapter/synth.v"
def = "build/d2d_adapter/final.def"
gds = "build/d2d_adapter/final.gds"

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
lef = "build/lane_module/views/lane_module.lef"
gds = "build/lane_module/final.gds"
lib = { slow = "build/lane_module/views/lane_module_slow.lib", typical = "build/lane_module/views/lane_module_typical.lib", fast = "build/lane_module/views/lane_module_fast.lib" }

[power]
macro_mw.fakeram_256x64 = 3.0
