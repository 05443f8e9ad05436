run,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,utilization,notes
kpd_bank_place_1,kpd_bank,place,d4109ff,241.9,0.0,-5.7,,,2629.7,13651,56.0,M5 straps at 5.4 um; drop 1.52% VDD and 2.19% VSS over the 1.0% share; SLVT 15.0%
kpd_bank_place_2,kpd_bank,place,2726ef9,241.9,0.0,-5.7,0,,2629.7,13651,56.0,M5 straps at 2.7 um; drop 0.92% VDD and 0.68% VSS; SLVT 15.0% from threshold swaps in repair
kpd_bank_place_3,kpd_bank,place,6336ca7,143.7,0.0,-5.7,0,,2680.6,14090,56.7,no threshold swaps in placement repair; SLVT 1.4%; drop 0.79% VDD and 0.67% VSS; early sign-off passes with port budgets added
kpd_bank_place_4,kpd_bank,place,8eddce5,143.7,0.0,-5.7,0,,2680.6,14090,56.7,feed points on the centre lines of the top's M9 pairs; drop 0.74% VDD and 0.68% VSS
kpd_top_place_1,kpd_top,place,cc8dd1c,131.9,0.0,1.4,,,3918.3,24322,35.1,utilization of the band; threshold swaps in repair; SLVT 3.4%
kpd_top_place_2,kpd_top,place,d37b4a4,109.1,0.0,1.1,0,,3925.8,25307,35.1,utilization of the band; no threshold swaps; SLVT 2.5%; overflow from a trial global route; constraint check stops on the two reset synchronizers
kpd_top_place_3,kpd_top,place,ce01026,105.0,0.0,1.2,0,,3942.6,25575,35.3,utilization of the band; M5 pairs at 2.7 um; feed points centred; drop estimate 1.40% VDD and 1.54% VSS from the top cells alone and 2.41% and 2.66% with the partitions; overflow from a trial global route
kpd_top_place_4,kpd_top,place,c356e4f,106.1,0.0,2.1,,,3941.7,26051,35.3,utilization of the band; netlist of 17320 cells after the RTL's path shortening; SLVT 2.6%
kpd_top_place_5,kpd_top,place,451b04c,117.9,0.0,2.1,0,,3786.2,22974,34.0,utilization of the band; setup repair held mostly to sizing; SLVT 3.0% from sizing; overflow from a trial global route; early sign-off passes
kpd_top_place_6,kpd_top,place,41aff1a,127.2,0.0,-2.8,0,,3771.0,22626,39.7,utilization of the band; partition of queue depth 14; band 41.85 um; trial global route 1142 edges over the adjusted capacity; 23 cells in the south edge channel
kpd_top_place_7,kpd_top,place,933762c,122.4,0.0,1.1,0,,3762.6,22505,39.6,utilization of the band; rows out of the edge channels (change of a48608e); trial global route 1175 edges over the adjusted capacity at the stacked macro pairs and 55 ps lost
kpd_top_place_8,kpd_top,place,a48608e,111.2,0.0,2.2,0,,3834.6,21451,40.2,utilization of the band; stack macro pairs staggered; trial global route 3 edges over the adjusted capacity and +87.0 ps; drop estimate 2.21% VDD and 1.52% VSS from the top cells alone; early sign-off passes
kpd_top_place_9,kpd_top,place,26846b9,127.6,0.0,1.5,0,,3732.3,22264,39.3,utilization of the band; stack macro halos off the rails; trial global route 48 edges over the adjusted capacity and +119.9 ps; drop estimate 1.60% VDD and 1.70% VSS from the top cells alone and 2.30% and 2.67% with the partitions; early sign-off passes
kpd_bank_place_5,kpd_bank,place,8028382,173.4,0.0,-5.6,,,2838.2,14906,56.0,netlist at queue depth 14 (13788 cells); die 124.344 x 60.750 um; hold with ideal clocks; SLVT 7.3%
kpd_bank_cts_1,kpd_bank,cts,451b04c,70.0,0.0,5.2,,,3200.0,18666,61.0,trial in the working tree; way macros hung on the nearest leaf net which lay behind a stash clock gate; macro clock 418 ps late-derated against registers near 310
kpd_bank_cts_2,kpd_bank,cts,451b04c,17.8,0.0,-2.1,,,3237.9,18843,61.6,trial in the working tree; way macros on the nearest ungated leaf up to 48 um away and about 170 ps late
kpd_bank_route_1,kpd_bank,route,451b04c,81.7,0.0,10.0,0,359,3276.3,19626,62.1,trial in the working tree; macro clock buffers balanced to the mean arrival; WNS and hold at global route; violations at the pins of g_way[3] where M5 tracks cross them
kpd_bank_route_2,kpd_bank,route,451b04c,80.3,0.0,,0,645,,,,trial in the working tree; pair pitch a whole number of M5 tracks but both R0 macros' pins crossed by tracks; WNS at global route
kpd_bank_route_3,kpd_bank,route,a8e3029,,,,0,68,,,,macro pins between M5 tracks; violations where wires come down through M5 inside the inner macros' pin edge
kpd_bank_signoff_1,kpd_bank,signoff,980aba6,144.1,0.0,9.8,0,0,3282.0,19648,62.2,M5 closed over the macros while routing; hold ECO on extracted wires; WNS 124.1 at global route; sign-off fails electrical on six inputs that drive logic without a buffer
kpd_bank_signoff_2,kpd_bank,signoff,e0d5538,129.0,0.0,10.0,0,0,3288.9,19853,62.3,inputs buffered at their pins; WNS 110.2 at global route; sign-off fails electrical on 13 pins of the scan_en tree up to 42 ps over the slew limit
kpd_bank_signoff_3,kpd_bank,signoff,984a8f0,129.0,0.0,10.0,0,0,3289.5,19850,62.3,scan_en tree repaired for slew with its case analysis lifted; WNS 110.2 at global route and 18.8 ps under sign-off; SIGNOFF PASS; port skew 27.7 ps; IR drop 0.90%; capacitance within 10% on 51.4% of nets over 20 um
kpd_top_route_1,kpd_top,cts,133d210,,,,,,,,,trial of the clock tree with the partitions' buffers free to take the port's net; partitions -26.4 to -13.7 ps from a band mean of 538.2 ps; not saved
kpd_top_route_2,kpd_top,final,734e338,75.6,0.0,9.4,0,0,4121.1,27293,42.6,utilization of the band; partitions fed from the centre buffer at +14.5 to +15.1 ps of the band's mean; global route +61.2 ps; sign-off timing +81.2 ps setup and +8.3 ps hold
kpd_bank_capacitance_1,kpd_bank,signoff,ff45f00,115.7,0.0,10.1,0,0,3268.6,19745,62.0,trial on ff45f00 not merged: global-route estimate from the kit's extraction rules; capacitance within 10% on 70.2% of 1936 nets over 20 um; WNS 92.0 at global route and 23.7 ps under sign-off; sign-off run for slack only
kpd_bank_capacitance_2,kpd_bank,final,ff45f00,106.8,0.0,11.3,0,0,,,,trial on ff45f00 not merged: per-layer capacitance from the extraction rules at each layer's track use in the global route; capacitance within 10% on 37.9% of nets with the median 11.9% low; WNS 99.1 at global route; not kept and no sign-off run
kpd_top_signoff_1,kpd_top,signoff,44741dc,81.2,0.0,8.3,0,0,4121.1,27293,42.6,utilization of the band; sign-off fails drc (M7 width and V6 spacing in the M6-to-M9 stacks); ir 3.4% VDD and 3.7% VSS without the partitions' power; levels and goals while the bank's report was being rebuilt
kpd_top_signoff_2,kpd_top,signoff,f56afd7,78.9,0.0,9.3,0,0,4148.3,27366,42.8,utilization of the band; two-bar via stacks and M9 pairs every 5 um; partitions -1.7 to -1.1 ps from the band's mean; global route +62.4 ps; sign-off fails ir only at 5.2% VDD and 6.0% VSS; capacitance within 10% on 52.8% of nets over 20 um
kpd_top_signoff_3,kpd_top,signoff,ab2a37c,78.9,0.0,9.3,0,0,4148.3,27366,42.8,"utilization of the band; bump rows shared by both rails (VDD 6 by 4, VSS 5 by 4); sign-off fails ir only at 4.35% VDD and 5.17% VSS"
kpd_top_signoff_4,kpd_top,signoff,7857186,78.9,0.0,9.3,0,0,4148.3,27366,42.8,utilization of the band; same layout as run 3 with the pending rows; SIGNOFF OPEN with ir open at 4.35% VDD and 5.17% VSS; record passes
kpd_bank_gating_1,kpd_bank,final,6d9bac9,76.7,0.0,10.2,0,0,3400.8,21068,63.8,"gated RTL; macro clock pins behind their wrappers' gates at 1.6 to 5.3 ps from the mean; insertion 411 to 423 ps from 307 to 327; die 124.392 um wide, one site over the frozen outline; not kept"
kpd_bank_signoff_4,kpd_bank,signoff,c4ef6f9,68.8,0.0,9.7,0,0,3418.8,21200,64.1,gated RTL on the frozen outline at 54.02% starting utilization; global-route estimate from the extraction rules with M2 cut by 0.8; WNS 53.1 at global route and 15.7 ps under sign-off; SIGNOFF PASS; port skew 7.5 ps; drop 0.46%; idle 10.7% of sustained; capacitance within 10% on 70.2% of 1987 nets
kpd_top_gating_1,kpd_top,cts,6d9bac9,,,,,,,,,gated RTL; partitions 86 ps late on the centre net and 57 ps with one stage ahead of the band's root; stops outside the 30 ps window
kpd_top_gating_2,kpd_top,final,b8b5a53,61.6,0.0,8.9,0,0,,27656,,three stages then two ahead of the band's root as they bring the partitions nearer (5.5 ps); stage WNS 86.1/54.2/62.4 ps
kpd_top_gating_3,kpd_top,final,c4ef6f9,50.2,0.0,9.0,0,0,,27223,,bank views of the rules-based estimate; clock tree 35.9 ps against 45 at the partitions' scan outputs and colN_tready gate enables behind hold buffers
kpd_top_gating_4,kpd_top,final,c25939e,63.3,0.0,5.7,0,0,,27652,,"second setup pass after hold repair at the clock tree, scan ports at 400 ps in func (later reverted: sign-off's port bar is 500 ps); stage WNS 120.6/63.6/63.9; idle 1.304 against 7.542 mW sustained"
kpd_top_gating_5,kpd_top,final,8e35e6a,71.9,0.0,7.0,0,0,,27934,,leaf gates on the admission counts and the landing buffers' control; idle 1.318 against 7.664 mW (17.2%) with 0.20 mW in repeaters and hold buffers ahead of the qualifying gates
kpd_top_signoff_5,kpd_top,signoff,3d71184,71.1,0.0,9.3,0,0,4234.5,28641,,"qualifying gates beside the token pins and the strengthened grid; stage WNS 112.3/63.6/54.2; drop 1.51% VDD and 1.56% VSS; idle 1.052 against 7.910 mW (13.3%); fails sdc at scan ports in func held to 400 ps against the 500 ps bar, and levels (the bank's run predates the top's RTL change)"
kpd_bank_signoff_5,kpd_bank,signoff,38acba2,71.6,0.0,9.5,0,0,3400.1,21046,63.8,final bank: a BUFx6f beside the driver of each scan output's pin wire; WNS 63.7 at global route and 7.9 ps under sign-off; SIGNOFF PASS; port skew 9.3 ps; drop 0.45% VDD and 0.46% VSS; idle 10.5% of sustained; capacitance within 10% on 69.4% of 1973 nets
kpd_top_gating_6,kpd_top,final,4315486,51.5,0.0,8.5,0,0,,28477,,scan ports at 400 ps in func at both levels; clock tree 43.4 ps against 45 at the token valids' fan-out to their qualifying gates
kpd_top_signoff_6,kpd_top,signoff,40fd097,49.9,0.0,7.4,0,0,4239.1,28728,,"setup repair after the tree aims at 55 ps; stage WNS 116.8/45.2/46.4; fails electrical at 38 scan-enable pins of the landing buffers at 348 ps of slew against 320, where setup repair had sized the case-held tree down; drop 1.51% and 1.56%"
kpd_top_gating_7,kpd_top,final,40fd097,18.3,0.0,4.2,0,0,,30536,,"scan_en's slew repaired at the clock tree and at global route; the repair at global route added 1,900 buffers and left -0.5 ps; not kept"
kpd_top_signoff_7,kpd_top,signoff,d8382f4,58.5,0.0,7.2,0,0,4197.6,28517,,"final top: scan_en's slew repaired at the clock tree alone; stage WNS 116.8/45.2/46.4, 12.1 ps under sign-off; SIGNOFF OPEN with ir open at 1.51% VDD and 1.56% VSS; port skew 7.8 ps; idle 12.5% of sustained; capacitance within 10% on 61.4% of 6098 nets; flat timing met in both modes at SS and FF"
release_1_0_kpd_bank,kpd_bank,signoff,6a4f8ec,71.6,0.0,9.5,0,0,3400.1,21046,63.8,release run from a clean checkout (make signoff); routed DEF identical to kpd_bank_signoff_5; SIGNOFF PASS; record passes
release_1_0_kpd_top,kpd_top,signoff,6a4f8ec,58.5,0.0,7.2,0,0,4197.6,28517,,release run from a clean checkout (make signoff); routed DEF identical to kpd_top_signoff_7; SIGNOFF OPEN with ir open at 1.51% VDD and 1.56% VSS; record passes; own checks pass but capacitance (69.4% and 61.4%)
kpd_bank_signoff_8,kpd_bank,signoff,6b08b82,71.6,0.0,9.5,0,0,3400.1,21046,63.8,"whole run under the 0.8% drop share and with the watcher bench: SIGNOFF PASS; drop 0.45%/0.46%; mutants 30/30 and 18/20; layout of kpd_bank_signoff_5 unchanged"
kpd_bank_release_1_1,kpd_bank,signoff,6b08b82,71.6,0.0,9.5,0,0,3400.1,21046,63.8,"signoff run --release: SIGNOFF PASS; mutants on the design's own bench 27/30 and 17/20; record passes"
kpd_top_signoff_8,kpd_top,signoff,6b08b82,58.5,0.0,7.2,0,0,4197.6,28517,,"whole run under the 1.7% drop share and with the watcher bench: SIGNOFF PASS; drop 1.51%/1.56%, summed 1.96%/2.02%; mutants 28/30 and 20/20; layout of kpd_top_signoff_7 unchanged"
kpd_top_release_1_1,kpd_top,signoff,6b08b82,58.5,0.0,7.2,0,0,4197.6,28517,,"signoff run --release: SIGNOFF PASS; mutants on the design's own bench 26/30 and 19/20; record passes"
release_1_1_kpd_bank,kpd_bank,signoff,6b08b82,71.6,0.0,9.5,0,0,3400.1,21046,63.8,"release run from a clean clone beside the checkout (make signoff): lock compared and passes; routed DEF identical to kpd_bank_signoff_5; SIGNOFF PASS; record passes"
release_1_1_kpd_top,kpd_top,signoff,6b08b82,58.5,0.0,7.2,0,0,4197.6,28517,,"release run from a clean clone beside the checkout (make signoff): lock compared and passes; routed DEF identical to kpd_top_signoff_7; SIGNOFF PASS; record passes; own checks pass but capacitance (69.4% and 61.4%)"
kpd_top_count_clear_place_trial,kpd_top_count_clear,eco,before 6938da8,48.5,,10.3,,,,,,"first placement of the counter-clear edit with the gate on sweep_start & pending_count_clear (new nets estimated, base nets from release 1.1's SPEF): format counters' gate enables at -30.3 ps; the sweep term moved to seed_loaded, then +133.0 ps"
kpd_top_count_clear_eco_1,kpd_top_count_clear,eco,6938da8,58.4,0.0,7.8,0,0,4201.8,28550,,"ECO stage on release 1.1's final top: 33 cells added, none moved or removed; router violations 0; 17 s for edit, route and final database"
kpd_top_count_clear_signoff_1,kpd_top_count_clear,signoff,b1ccd72,56.9,0.0,7.1,0,0,4201.8,28550,,"whole run: SIGNOFF FAIL on design alone, 14 bench runs against at most 12; every other check passes (frozen: 33 added, 0 moved, 0 removed, 129 nets rerouted)"
kpd_top_count_clear_signoff_2,kpd_top_count_clear,signoff,3c9a142,56.9,0.0,7.1,0,0,4201.8,28550,,"whole run --record with the counter-clear bench in two runs: SIGNOFF PASS; drop 1.51%/1.56%; mutants 28/30 and 20/20 (26/30, 19/20 own bench); layout as signoff_1"
kpd_top_count_clear_release_1_2,kpd_top_count_clear,signoff,42ab256,56.9,0.0,7.1,0,0,4201.8,28550,,"signoff run --release: SIGNOFF PASS (32 passed); lock and record pass; mutants on the design's own bench 26/30 and 19/20"
release_1_2_kpd_bank,kpd_bank,signoff,42ab256,71.6,0.0,9.5,0,0,3400.1,21046,63.8,"release run from a clean clone beside the checkout (make signoff): lock and record pass; routed DEF identical to release 1.1; SIGNOFF PASS"
release_1_2_kpd_top,kpd_top,signoff,42ab256,58.5,0.0,7.2,0,0,4197.6,28517,,"release run, base top: lock and record pass; routed DEF identical to release 1.1; SIGNOFF PASS"
release_1_2_kpd_top_count_clear,kpd_top_count_clear,signoff,81868bc,56.9,0.0,7.1,0,0,4201.8,28550,,"release run, ECO part in the same clone after the recipe's reorder: DEF identical to 3c9a142; both proofs EQUIVALENT; SIGNOFF PASS (32 passed); own checks pass but capacitance 61.5%"
rebuild_1_2_kpd_bank,kpd_bank,signoff,1fba47c,71.6,0.0,9.5,0,0,3400.1,21046,63.8,"rebuild on a replaced machine (make signoff, empty build/): routed DEF identical to release 1.2; lock and record pass; SIGNOFF PASS (30 passed)"
rebuild_1_2_kpd_top,kpd_top,signoff,1fba47c,58.5,0.0,7.2,0,0,4197.6,28517,,"rebuild on a replaced machine, base top: routed DEF identical; SIGNOFF PASS (31 passed)"
rebuild_1_2_kpd_top_count_clear,kpd_top_count_clear,signoff,1fba47c,56.9,0.0,7.1,0,0,4201.8,28550,,"rebuild on a replaced machine, ECO'd top: routed DEF identical; both proofs EQUIVALENT; SIGNOFF PASS (32 passed); own checks pass but capacitance 61.5%"
grade_1100_trial_1_kpd_bank_1100_place,kpd_bank_1100,place,91e784a,118.3,0.0,-5.5,,,2874.3,15060,56.5,1100 grade trial 1 at 909 ps; LVT-then-SLVT repair; SLVT 1.1%
grade_1100_trial_1_kpd_bank_1100_cts,kpd_bank_1100,cts,91e784a,67.9,0.0,9.2,,,3235.0,18815,61.5,1100 grade trial 1; margin 45 met; SLVT 0.6%
grade_1100_trial_1_kpd_bank_1100_grt,kpd_bank_1100,grt,91e784a,48.4,0.0,10.9,0,,3264.2,19333,61.9,1100 grade trial 1; margin 35 met; SLVT 0.3%
grade_1100_trial_1_kpd_bank_1100_route,kpd_bank_1100,route,91e784a,54.1,0.0,8.7,0,0,3264.2,19333,61.9,1100 grade bank routed for the top's views; SLVT 0.3%
grade_1100_trial_1_kpd_bank_1100_eco,kpd_bank_1100,eco,91e784a,54.0,0.0,12.1,0,0,3292.5,19702,62.3,1100 grade bank after its hold ECO stage; views written; SLVT 0.4%
grade_1100_trial_1_kpd_top_1100_place,kpd_top_1100,place,91e784a,96.8,0.0,24.8,,,3758.6,22711,80.6,1100 grade trial 1 at 909 ps; LVT-then-SLVT repair; SLVT 3.9%
grade_1100_trial_1_kpd_top_1100_cts,kpd_top_1100,cts,91e784a,51.3,0.0,9.5,,,4045.1,26994,81.3,1100 grade trial 1; margin 45 met; SLVT 3.5%
grade_1100_trial_1_kpd_top_1100_grt,kpd_top_1100,grt,91e784a,47.2,0.0,11.5,0,,4182.4,28414,81.6,1100 grade trial 1; margin 35 met; SLVT 3.0%
grade_1100_closure_1_kpd_top_1100_route,kpd_top_1100,route,cc81797,54.3,0.0,7.0,0,0,4182.4,28414,81.6,1100 grade top routed from the trial's global route; sign-off failed electrical on tok0_tvalid (gates on the port's net beside its buffer)
grade_1100_closure_2_kpd_bank_1100_final,kpd_bank_1100,final,b3a544a,54.0,0.0,12.1,0,0,3292.5,19702,62.3,rebuilt with port loads kept behind their buffers; DEF and views byte-identical; signed off PASS (+57.6 setup; +10.6 hold)
grade_1100_closure_2_kpd_top_1100_cts,kpd_top_1100,cts,b3a544a,60.0,0.0,9.5,,,4053.8,26910,81.3,port loads kept behind their buffers after each repair; margin 45 met
grade_1100_closure_2_kpd_top_1100_grt,kpd_top_1100,grt,b3a544a,52.0,0.0,11.5,0,,4183.3,28339,81.6,margin 35 met; no edge short of tracks (1 track over the adjusted capacity on 1 edge); SLVT 3.25%; LVT 8.8%
grade_1100_closure_2_kpd_top_1100_route,kpd_top_1100,route,b3a544a,63.1,0.0,8.9,0,0,4183.3,28339,81.6,no ECO stage needed; signed off PASS (+68.8 setup; +8.0 hold; drop 1.65%/1.70%)
spares_1_kpd_top_1100_cts,kpd_top_1100,cts,c8cc885,30.4,0.0,9.5,,,4134.4,27572,81.5,spare gates on the tree with their flops behind them; delay chains ahead of each spare gate put the bank's tree at 591 buffers and 9-10 levels; margin 45 missed on col2_tready into a head gate
spares_2_kpd_top_1100_cts,kpd_top_1100,cts,aefa7e9,61.3,0.0,9.2,,,,,,spare gates hung on leaves after the tree; bank clusters held to 24; output gates one BUFx4 later; margin 45 met
spares_2_kpd_bank_1100_final,kpd_bank_1100,final,ae8c253,48.1,0.0,10.2,0,0,,,,spare gates on the nearest tree nets; sign-off failed clocks (port skew 77.2 ps against 45.45 at SS on u_queue.slot_valid[2]); not recorded
spares_3_kpd_bank_1100_final,kpd_bank_1100,final,a53b679,53.4,0.0,10.2,0,0,3418.6,20978,64.1,spare flops off their gates while the tree is built; tree +67.9; grt +43.6; signed off PASS with record at 9f03e93 (+56.1 setup; +10.3 hold; drop 0.50%/0.51%)
spares_3_kpd_top_1100_cts,kpd_top_1100,cts,a53b679,46.4,0.0,9.4,,,4156.7,27836,81.5,lane input gates also one BUFx4 later; margin 45 met
spares_3_kpd_top_1100_final,kpd_top_1100,final,a53b679,53.6,0.0,9.3,0,0,4307.9,29602,81.9,grt +48.1; signed off PASS with record at 2353dfb (+45.2 setup; +9.2 hold; drop 1.67%/1.72%; 110.12 mW)
id_register_1_kpd_top_1100_id_final,kpd_top_1100_id,final,6026217,,,,0,0,,,,39 spares; 87 nets routed on M1 to M4 in the third try after seven spares of group 37 were set aside; sign-off failed electrical (6 pins up to 330.4 ps of slew against 320)
id_register_2_kpd_top_1100_id_final,kpd_top_1100_id,final,f6fe91d,53.5,0.0,9.3,0,0,4307.9,29602,81.9,41 spares with four read buffers; 89 nets on M1 to M4; frozen holds (0 cells added/removed/resized/moved; V4 to M9 unchanged); signed off PASS with record (+45.1 setup; +9.1 hold)
spare_gates_1_kpd_bank_1100_cts,kpd_bank_1100,cts,cfad227,65.4,0.0,8.8,,,3313.1,19444,62.6,spare gates off the tree and then on the nearest gated clock net (farthest 21.9 um); 335 clock buffers (360 before); margin 45 met
spare_gates_1_kpd_bank_1100_final,kpd_bank_1100,final,cfad227,55.3,0.0,11.9,0,0,3377.0,20253,63.5,grt +42.9; idle 9.95% of sustained (15.31% before); signed off PASS with record at cfad227 (+59.6 setup; +10.8 hold; drop 0.50%/0.51%; 21.92 mW)
spare_gates_1_kpd_top_1100_cts,kpd_top_1100,cts,cfad227,22.6,0.0,9.4,,,4102.5,27271,81.4,trial without the 16 delayed gates; worst at g_output[0].u_output.u_spare_gate.u_icg/ENA; margin 45 missed; not kept
spare_gates_2_kpd_top_1100_cts,kpd_top_1100,cts,cfad227,49.2,0.0,9.3,,,4168.9,27807,81.6,spare gates on gated clock nets (farthest 27.7 um) with the 16 delayed gates; margin 45 met
spare_gates_2_kpd_top_1100_final,kpd_top_1100,final,cfad227,50.5,0.0,10.2,0,0,4322.3,29609,81.9,grt +51.2; idle 14.61% of sustained (17.59% before); signed off PASS with record at 5e06aad (+49.1 setup; +10.1 hold; drop 1.66%/1.71%; 109.31 mW)
id_register_3_kpd_top_1100_id_final,kpd_top_1100_id,final,f529799,50.5,0.0,10.2,0,0,4322.3,29609,81.9,41 spares; 89 nets with new wire on M1 to M3 in the second try after eco_spare_g06_ao21 was set aside; 11 nets lifted from M4 (2 from M7); frozen holds with V7 to M9 unchanged; signed off PASS with record at 3b7aad2 (+49.1 setup; +10.1 hold); idle 14.62%
power_1_kpd_bank_1100_cts,kpd_bank_1100,cts,399c71f,52.4,0.0,7.7,,,3264.8,19521,,buffer of fanout one behind the root taken out (insertion 308.2 ps at the top; 336.8 in 1.4); power recovery to 58 ps (LVT 640 to 457; 1721 downsized); margin 45 met
power_1_kpd_bank_1100_final,kpd_bank_1100,final,399c71f,51.3,0.0,10.9,0,0,3341.1,20388,63.0,grt +44.4 after recovery to 50 ps; idle 9.93% (254.4 of 2560.8 uW); signed off PASS with record at aa5ac66 (+54.7 setup; +9.6 hold; drop 0.50%/0.51%; 21.87 mW)
power_1_kpd_top_1100_cts,kpd_top_1100,cts,f4208bb,53.9,0.0,8.9,,,,27825,,trial without the 16 delayed gates and one band stage; margin 45 met; token data step not yet in
power_2_kpd_top_1100_final,kpd_top_1100,final,399c71f,62.6,0.0,11.3,0,0,,28634,,one band stage; token data hold behind the gates; idle 11.74% (987.6 of 8413.5 uW in power-only runs); flat at grt +26.1; not kept
power_3_kpd_top_1100_final,kpd_top_1100,final,399c71f,48.6,0.0,11.0,0,0,,28579,,trial: one band stage and Vt return alone after global route (grt +40.6); idle 11.82%; flat at grt -21.8; dropped
power_4_kpd_top_1100_final,kpd_top_1100,final,71d60f4,63.2,0.0,10.9,0,0,4215.0,28203,81.7,no band stage and no delayed gates; tree +57.9; grt +55.3; port buffers of rst_n and presetn put back; idle 11.71% (981.9 of 8387.9 uW); flat +42.5; signed off PASS with record at 71d60f4 (+62.5 setup; +9.8 hold; drop 1.65%/1.70%; 108.64 mW)
id_register_4_kpd_top_1100_id_final,kpd_top_1100_id,final,0dcb133,63.2,0.0,10.9,0,0,4215.0,28203,81.7,41 spares on the grade top of release 1.5; 89 nets with new wire on M1 to M4 in the third try after seven spares of group 36 were set aside; one net lifted from M5; frozen holds with V5 to M9 unchanged; signed off PASS with record at 0dcb133 (+61.4 setup; +10.7 hold); idle 11.73%; flat +41.9
compact_1_kpd_bank_compact_grt,kpd_bank_compact,grt,22ef006,46.9,0.0,10.0,80,,3432.6,21770,77.5,first trial on 111.384 x 56.430 um (65.24% start); stage margins met (place +123.9; tree +55.7); 61 M2 edges over the derated capacity by 80 tracks; drop estimate 0.75%/0.83% at placement
compact_2_kpd_bank_compact_final,kpd_bank_compact,final,91c0eb4,52.6,0.0,9.8,78,910,,22223,,row-end M5 straps (estimate 0.62%/0.52%); 910 Rect Only markers on M3 at their vias without the builder's patches; ECO hold repair took setup from +59.6 to +17.2; not kept
compact_3_kpd_bank_compact_final,kpd_bank_compact,final,f3e2bf0,77.3,0.0,10.1,78,0,3527.8,22478,79.1,no recovery after global route (grt +69.7 where recovery to 50 ps had left +19.6); ECO hold repair keeps setup at 35 ps; signed off PASS with record at f3e2bf0 (+80.5 setup; +9.1 hold; drop 0.450%/0.467%; 20.14 mW)
compact_4_kpd_bank_compact_grt,kpd_bank_compact,grt,b3582bc,50.1,0.0,10.0,87,,,,,trial: routability-driven global placement; 70 M2 edges over by 87 tracks; dropped
compact_5_kpd_bank_compact_grt,kpd_bank_compact,grt,b3582bc,67.5,0.0,9.9,73,,,,,trial: one site of padding each side on the queue's 7207 cells; 59 edges over by 73 tracks but tightest 114% and 2.0% of the die above 100%; dropped
compact_6_kpd_top_compact_final,kpd_top_compact,final,b3582bc,71.2,0.0,9.5,1,0,4195.8,27946,84.4,two band stages (partitions +59 ps from the band's mean with none); array centred; signed off FAIL on drop VSS 2.07% against 1.9% (+78.7 setup; +3.4 hold)
compact_7_kpd_top_compact_final,kpd_top_compact,final,a743407,71.2,0.0,9.5,1,0,4195.8,27946,84.4,feed array from (0.25; 1.5) um; layout unchanged; signed off PASS (drop 1.694%/1.891%); flat FF hold -2.7 on scan_in[10]; not kept
compact_8_kpd_top_compact_grt,kpd_top_compact,grt,a743407,18.3,0.0,20.1,,,,,,trial: stage hold margins 20 ps; hold buffers on tok1_tvalid; margin 35 missed; dropped
compact_9_kpd_top_compact_grt,kpd_top_compact,grt,a743407,29.1,0.0,13.0,,,,,,trial: hold margin 20 ps at the tree alone; margin 35 missed; dropped
compact_10_kpd_top_compact_final,kpd_top_compact,final,783ba13,70.6,0.0,20.0,1,0,4460.1,31389,85.1,ECO stage on the routed database: hold to 20 ps on extracted wires with setup kept at 35 ps (3443 hold buffers); signed off PASS with record at 783ba13 (+78.4 setup; +15.8 hold; drop 1.695%/1.894%; 100.18 mW); flat +77.3 setup and +9.1 hold at FF; idle 13.05%
drain_1_kpd_top_cts,kpd_top,cts,3e3f2ca,18.5,0.0,5.8,,,4049.7,26756,81.3,working tree with the output valids taken straight into the clear's quiet term (not committed); stages 118.4/18.5/34.5/44.3; worst col2_tready into output 2's spare gate; head gate at x 147 um (206 um before); dropped
drain_2_kpd_top_1100_cts,kpd_top_1100,cts,3e3f2ca,44.3,0.0,9.5,,,,,,same working tree; stages 92.2/44.3/42.6/53.5; tree margin 45 missed by 0.7 on col0_tready into output 0's head gate; dropped
drain_3_kpd_top_compact_cts,kpd_top_compact,cts,3e3f2ca,-3.6,0.0,10.0,,,,,,same working tree; stages 128.8/-3.6/11.2/35.8 (ECO 35.7); col2_tready into output 2's head gate; head gate at x 111 um; dropped
drain_4_kpd_top_final,kpd_top,final,4485da5,92.8,0.0,10.0,5,0,4185.9,28117,81.6,output valids through the outputs_empty flop; stages 120.2/76.5/82.9/92.8; head gate of output 2 at x 195 um; signed off PASS with record on the code of a583abc (+90.3 setup; +9.9 hold; drop 1.51%/1.56%; 99.74 mW); flat +71.6 setup and +9.4 hold at FF
drain_5_kpd_top_count_clear_final,kpd_top_count_clear,final,4485da5,92.7,0.0,4.3,,0,4190.2,28151,81.6,counter-clear edit made again on drain_4: 34 cells (goal 33 failed in its first whole run); the edit had moved the buffer feeding count[6]'s SI behind core_reset onto the counter reset; own scan check: chain 9 34 of 80 bits wrong; dropped
drain_6_kpd_top_1100_final,kpd_top_1100,final,4485da5,76.2,0.0,10.2,9,0,4186.6,27727,81.6,stages 129.3/67.0/70.7/76.2; signed off PASS with record on the code of a583abc (+78.5 setup; +8.2 hold; 108.55 mW); flat +54.2 setup and +9.0 hold at FF; idle 11.79%
drain_7_kpd_top_1100_id_final,kpd_top_1100_id,final,4485da5,76.2,0.0,10.2,,0,4186.6,27727,81.6,ID register edit made again on drain_6 in its first try: 41 spares; new wire up to M3 with 3 nets lifted; 0 router violations; signed off PASS with record (+77.8 setup; +8.5 hold; frozen check held); flat +54.2 and +8.9
drain_8_kpd_top_compact_final,kpd_top_compact,final,4485da5,72.7,0.0,19.9,1,0,4518.2,32037,85.3,stages 119.0/64.3/58.0/72.6; ECO stage hold to 20 ps (72.7 setup); signed off PASS with record (+68.5 setup; +19.1 hold; drop 1.70%/1.896%; 100.28 mW); flat +80.2 setup and +9.1 hold at FF; idle 13.11%
drain_9_kpd_top_count_clear_final,kpd_top_count_clear,final,c7dddca,92.7,0.0,4.1,,0,4190.2,28151,81.6,edit leaves scan inputs on the core reset: 30 tree buffers moved (31 before); 34 cells; 12 of 12 chains shift clean; signed off PASS with record (+90.5 setup; +6.0 hold; drop 1.51%/1.56%; 99.74 mW); flat +71.6 setup and +6.1 hold at FF; idle 12.60%
