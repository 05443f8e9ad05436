source flow/common/procs.tcl
source flow/kpd_top/config.tcl

read_physical
read_lef $::env(FLOW_BANK_VIEWS)/$bank_master.lef
read_def $::env(PICTURE_DEF)

save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  $::env(PICTURE_PNG)
