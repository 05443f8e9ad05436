include = ["signoff/kpd_top_1100.limits.toml", "signoff/kpd_top_1100.power.toml"]
design = "designs/kpd_top_1100_id.json"
patience = 3

# patched copy of the testbench
[vars]
bench = "build/eco/id_register/src/tb"

[files]
synth = "build/synth/kpd_top_1100_id/synth.v"
def = "build/kpd_top_1100_id/final.def"
gds = "build/kpd_top_1100_id/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kpd_top_1100.sdc"]
vars = { KPD_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/kpd_top_1100.sdc"]
vars = { KPD_MODE = "shift" }

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v"]

[[macro]]
name = "kpd_bank"
lef = "build/kpd_bank_1100/views/kpd_bank.lef"
gds = "build/kpd_bank_1100/final.gds"
lib = { slow = "build/kpd_bank_1100/views/kpd_bank_ss.lib", typical = "build/kpd_bank_1100/views/kpd_bank_tt.lib", fast = "build/kpd_bank_1100/views/kpd_bank_ff.lib" }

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

# in func the scan ports carry no meaning; chains 0 to 7 run from a
# partition's scan port straight to the top's, so they take the partition's
# 400 ps, which the partition's own configuration holds its scan ports to
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# clocks and resets
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# the power sources are the M9 bump points that the grade top's power-grid
# stage wrote, and the ECO keeps that grid
[[rebuilt]]
committed = "signoff/kpd_top_1100.power.toml"
built = "build/kpd_top_1100/power_sources.toml"

# Each partition counts with the power of its own run, which holds its four
# way macros' 13.2 mW. The macro group falls to the stack macros' 6.6 mW if
# the partitions count with nothing, so the goal fails the run then.
[[goal]]
figure = "macro_power_mw"
min = 59.4

# structure
[[allow]]
what = "unread_input"
names = ["tok*_tdata[88]", "tok*_tdata[89]", "tok*_tdata[90]", "tok*_tdata[91]", "tok*_tdata[92]", "tok*_tdata[93]", "tok*_tdata[94]", "tok*_tdata[95]", "tok*_tdata[96]", "tok*_tdata[97]", "tok*_tdata[98]", "tok*_tdata[99]", "tok*_tdata[100]", "tok*_tdata[101]", "tok*_tdata[102]", "tok*_tdata[103]", "tok*_tdata[104]", "tok*_tdata[105]", "tok*_tdata[106]", "tok*_tdata[107]", "tok*_tdata[108]", "tok*_tdata[109]", "tok*_tdata[110]", "tok*_tdata[111]", "tok*_tdata[112]", "tok*_tdata[113]", "tok*_tdata[114]", "tok*_tdata[115]", "tok*_tdata[116]", "tok*_tdata[117]", "tok*_tdata[118]", "tok*_tdata[119]", "tok*_tdata[120]", "tok*_tdata[121]", "tok*_tdata[122]"]
reason = "token bits 122:88 belong to no field of any token kind, and the lanes ignore them"

[[allow]]
what = "constant_output"
names = ["col*_tdata[108]", "col*_tdata[109]", "col*_tdata[110]", "col*_tdata[111]"]
reason = "result bits 111:108 read zero in every result"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1"]
modes = ["func"]
reason = "core reset pin, asynchronous, released through its two-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1"]
modes = ["func"]
reason = "APB reset pin, asynchronous, released through its two-stage synchronizer on pclk"

# register handshake and status
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request"]
to = ["u_apb_core.u_request_sync.stage1"]
reason = "request of the register handshake, a level held until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_core.acknowledge"]
to = ["u_apb_regs.u_acknowledge_sync.stage1"]
reason = "acknowledge of the register handshake, a level held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset"]
to = ["u_apb_regs.u_core_reset_sync.stage1"]
reason = "core-in-reset level for STATUS and for ending core accesses with an error"

[[crossing]]
scheme = "synchroniser"
from = ["u_clear_control.clear_busy"]
to = ["u_apb_regs.u_clear_busy_sync.stage1"]
reason = "clear-busy level for STATUS"

# held data
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_counter", "u_apb_regs.request_write", "u_apb_regs.request_clear", "u_apb_regs.request_count_clear", "u_apb_regs.request_index", "u_apb_regs.request_seed"]
reason = "command fields, loaded on pclk before the request rises and held until the next request; the core captures them through clock gates enabled from the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_core.snapshot"]
to = ["u_apb_regs.apb_prdata"]
reason = "counter snapshot, loaded only for a new request and held until the next; the APB side takes it once the synchronized acknowledge is seen"

# seed
[[crossing]]
scheme = "static"
from = ["u_apb_regs.seed_low", "u_apb_regs.seed_high"]
to = ["u_clear_control.active_seed"]
reason = "the active seed is loaded from SEED_LO and SEED_HI only while the core is held in reset, when the seed registers do not change; a seed write that ends, or an APB reset that starts, less than 4 pclk periods before rst_n rises, and a seed write that ends less than 2 pclk periods after it rises, leave the seed undefined, as the interface specification states"

# the bench again with watchers bound into the macros and the banks, which
# judge the macro clock pins and the credits returned at the partition port
[[extra_bench]]
top = "kpd_tb"
files = ["$bench/kpd_tb_pkg.sv", "$bench/kpd_tb.sv", "$bench/kpd_tb_watch.sv"]
plusargs = ["+test=workload +watch", "+test=idle +watch", "+test=single_bank +watch", "+test=latency +watch", "+test=deep +watch", "+test=table_full +watch", "+test=conflict +watch", "+test=backpressure +watch", "+test=apb +watch", "+test=resets +watch", "+test=count_clear +watch", "+test=count_clear_traffic +watch"]

# The ECO edits the spare-celled grade top in metal alone. Spare gates are
# taken off their ties and wired into the address decode, the error term and
# the read data. Sign-off cannot read the router's database, so the start is
# the DEF that the grade top's final stage writes.
[frozen]
start = "build/kpd_top_1100/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only change: the ID register is wired from spare cells that the grade top already places, so its base layers, placement, pins, outline and clock tree stay as they are; new wire lies on M1 to M4, since on M1 to M3 the route left violations; one changed decode net that ran up to M5 is routed anew below and gives up its wiring on V4 and M5, and every wire and via from V5 up keeps its place"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
