set macro_masters {fakeregfile_128x64}
set utilization 0.54
if {$level eq "kpd_bank"} { set macro_halo 1.0 }
