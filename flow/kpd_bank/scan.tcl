source flow/common/procs.tcl
source flow/common/scan_swap.tcl
source flow/kpd_bank/config.tcl

open_stage 2_pdn 0

swap_scan_flops scan_en
global_connect

set figures [area_figures]
write_figures 3_scan $figures
puts "scan: $figures"

save_stage 3_scan
