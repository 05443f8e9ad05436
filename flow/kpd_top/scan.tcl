source flow/common/procs.tcl
source flow/common/scan_swap.tcl
source flow/kpd_top/config.tcl

read_physical
read_lef $::env(FLOW_BANK_VIEWS)/$bank_master.lef
read_libraries SS
read_liberty $::env(FLOW_BANK_VIEWS)/${bank_master}_ss.lib
read_db $build_dir/2_pdn.odb
read_setup
read_layers

swap_scan_flops $scan_enable
global_connect

set figures [area_figures]
write_figures 3_scan $figures
puts "scan: $figures"

save_stage 3_scan
write_def $build_dir/3_scan.def
