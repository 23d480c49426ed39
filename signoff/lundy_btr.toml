# Sign-off configuration of lundy_btr, flat, with the PLL as a black box
include = "signoff/lundy_btr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/lundy_btr/base/1_2_yosys.v"
odb = "build/flow/results/asap7/lundy_btr/base/6_final.odb"
gds = "build/flow/results/asap7/lundy_btr/base/6_final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/lundy_btr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lundy_btr_shift.sdc"]

# Macros

[[macro]]
name = "fakeram_256x128"
model = ["views/fakeram_256x128_model.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["views/fakeram7_256x32_model.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64_model.sv"]

[[macro]]
name = "lundy_pll"
lef = "views/lundy_pll.lef"
lib = { slow = "views/lundy_pll_ss.lib", typical = "views/lundy_pll_tt.lib", fast = "views/lundy_pll_ff.lib" }
model = ["views/lundy_pll_model.sv"]

# Scan

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"
