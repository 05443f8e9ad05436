include = "signoff/kpd_bank.limits.toml"
design = "designs/kpd_bank.json"

[files]
synth = "build/synth/kpd_bank/synth.v"
def = "build/kpd_bank/final.def"
gds = "build/kpd_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kpd_bank.sdc"]
vars = { KPD_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/kpd_bank.sdc"]
vars = { KPD_MODE = "shift" }

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
