source flow/common/procs.tcl
source flow/kpd_bank/config.tcl

open_stage 4_place
