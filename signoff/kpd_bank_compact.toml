include = ["signoff/kpd_bank_compact.limits.toml", "signoff/kpd_bank_compact.power.toml"]
design = "designs/kpd_bank_compact.json"

[files]
synth = "build/synth/kpd_bank_compact/synth.v"
def = "build/kpd_bank_compact/final.def"
gds = "build/kpd_bank_compact/final.gds"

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

# the stack macro is not in the bank, but the top's bench around it needs its model
[[macro]]
name = "fakeregfile_32x46"
model = ["sim/models/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# partition edge: every port is a register on each side, so the period is
# shared as 400 ps outside (the top's launch or capture and the wire) and
# 600 ps inside the partition
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[rebuilt]]
committed = "signoff/kpd_bank_compact.power.toml"
built = "build/kpd_bank_compact/power_sources.toml"

# the bench again with watchers bound into the macros and the banks, which
# judge the macro clock pins and the credits returned at the partition port
[[extra_bench]]
top = "kpd_tb"
files = ["rtl/kpd_sync.sv", "rtl/kpd_ram_32x46.sv", "rtl/kpd_fold.sv", "rtl/kpd_stream_buffer.sv", "rtl/kpd_lane.sv", "rtl/kpd_admission.sv", "rtl/kpd_landing_buffer.sv", "rtl/kpd_response_crossbar.sv", "rtl/kpd_counters.sv", "rtl/kpd_clear_control.sv", "rtl/kpd_apb_regs.sv", "rtl/kpd_apb_core.sv", "rtl/kpd_top.sv", "tb/kpd_tb_pkg.sv", "tb/kpd_tb.sv", "tb/kpd_tb_watch.sv"]
plusargs = ["+test=workload +watch", "+test=idle +watch", "+test=single_bank +watch", "+test=latency +watch", "+test=deep +watch", "+test=table_full +watch", "+test=conflict +watch", "+test=backpressure +watch", "+test=apb +watch", "+test=resets +watch"]
