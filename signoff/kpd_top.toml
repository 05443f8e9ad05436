include = "signoff/kpd_top.limits.toml"
design = "designs/kpd_top.json"
patience = 3

[files]
synth = "build/synth/kpd_top/synth.v"
def = "build/kpd_top/final.def"
gds = "build/kpd_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kpd_top.sdc"]
vars = { KPD_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/kpd_top.sdc"]
vars = { KPD_MODE = "shift" }

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v"]

[[macro]]
name = "kpd_bank"
lef = "build/kpd_bank/views/kpd_bank.lef"
gds = "build/kpd_bank/final.gds"
lib = { slow = "build/kpd_bank/views/kpd_bank_ss.lib", typical = "build/kpd_bank/views/kpd_bank_tt.lib", fast = "build/kpd_bank/views/kpd_bank_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# the locked budgets name the functional ports in func and the scan ports in
# shift only; the other mode keeps the same figures so that every port is
# held in both
[[timing.port]]
name = "tok*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "col*"
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# clocks and resets
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
