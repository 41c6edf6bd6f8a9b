run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
synth-1,2026-12-22,veq_slice,synthesis,65.4,0.0,-20.6,,,10850.6,58858,ideal clocks; estimate misses 83 ps at cap_busy; proved equal to the RTL
synth-1,2026-12-22,veq_adapt,synthesis,-18.8,-776.7,-7.3,,,2237.3,12636,ideal clocks; cfg_req enables the cfg input registers; proved equal to the RTL
synth-1,2026-12-22,veq_top,synthesis,6.7,0.0,-20.6,,,16516.0,25982,ideal clocks; area includes the ADC (12600); partitions as boxes; proved equal to the RTL
place-1,2026-12-22,veq_slice,place,-15.2,-94.4,-19.0,,,,,ideal clocks; no setup repair at placement
place-1,2026-12-22,veq_adapt,place,-43.6,-870.4,-8.7,,,,,ideal clocks; no setup repair at placement; register read decode fails
place-2,2026-12-22,veq_slice,place,15.9,0.0,-11.1,55,,9810.4,64833,setup repair at placement; ring pins within 29.5 um; overflow from one global route
place-2,2026-12-22,veq_adapt,place,27.1,0.0,-8.9,28,,1821.0,13803,setup repair at placement; overflow from one global route
place-1,2026-12-22,veq_top,place,-103.4,-1069.0,-5.7,,,,,placement views of the partitions; strip registers unconstrained; transmit outputs miss by 81 ps
place-2,2026-12-22,veq_top,place,-643.3,-15003.5,18.8,,,,,strip regions with the north strip at full width; feedthrough middle stage spread along it
place-3,2026-12-22,veq_top,place,-152.9,,4.1,,,,,north strip region over the centre column; one transmit output gate left far from its port
place-4,2026-12-22,veq_top,place,-71.8,-1736.4,3.9,90,,4280.3,30055,port gates join their strip; only the register read path misses the 34 ps target
place-5,2026-12-22,veq_top,place,-45.8,-547.2,7.7,108,,4108.4,28650,top register read in two cycles; stage-2 trim in unsigned rows; later partition views; only dec_data and tx_out_data miss
route-1,2026-12-22,veq_slice,route,,,,,,,,global routing stopped: memory pins off the M4 tracks; macros now placed on the track grid
route-1,2026-12-22,veq_adapt,route,,,,,,,,global routing stopped: register file pins off the M4 tracks
route-2,2026-12-22,veq_slice,final,0.1,0.0,-21.2,3,0,12660,69028,row-ordered chains; hold at input ports misses by up to 21 ps (18 at FF); the window is narrower than one buffer
route-2,2026-12-22,veq_adapt,final,-0.2,-0.3,-4.0,125,0,2797,15419,row-ordered chains; cap_rd_valid and rst_n port paths short of hold
route-3,2026-12-22,veq_slice,final,5.3,0.0,-20.6,3,0,12660,69028,nearest-neighbour chains; second hold pass without margin; ECO kept nothing; FF hold -17.4
route-3,2026-12-22,veq_adapt,final,-0.8,-2.9,0.3,109,0,2797,15419,nearest-neighbour chains; ECO kept; FF hold -3.5 at cap_rd_valid
cts-1,2026-12-22,veq_top,cts,-489.5,-1243.7,9.9,,,,,root multiplexer at the north edge; capture flops at 602 ps; 3801 hold buffers; 450 um chain hops
cts-2,2026-12-22,veq_top,cts,-444.4,-762.0,10.1,,,,,clock root region; capture heads moved one by one (194 to 333 ps)
cts-3,2026-12-22,veq_top,cts,-420.9,-793.8,11.5,,,,,capture branch on its own root buffer at 176 ps; only scan_in to capture flops fail
route-1,2026-12-22,veq_top,route,,,,12431,,,,global route overflow 687; repair buffered 7134 nets over the partitions against crosstalk; stopped
route-2,2026-12-22,veq_top,final,-303.0,-1219.2,-3.7,835,0,,39714,crosstalk buffering off; 10 router violations cleared by a second seed; scan_in to capture flops fail by design of the constraints; gather second stage -125
route-3,2026-12-22,veq_top,final,-300.3,-560.0,17.5,439,0,,33716,ADC halo follows the placed ADC; capture flops at 159 ps; only scan_in to the capture flops fail (constraints); FF hold +6.1
eco-1,2026-12-22,veq_top,eco,-1060.9,,14.5,,0,,,repair on route-3 worsened setup; rejected by the ECO stage; the final database stands
ci-3,2026-12-22,veq_slice,final,11.9,0.0,0.3,,0,,69028,clean clone at 67ff4d5; SS setup/hold; FF hold +6.2; 25 ps partition input floor
ci-3,2026-12-22,veq_adapt,final,6.6,0.0,16.4,,0,,15419,clean clone at 67ff4d5; FF hold +7.7
ci-3,2026-12-22,veq_top,final,6.5,0.0,24.5,,0,,33716,clean clone at 67ff4d5; FF hold +7.7; falling chain heads timed from the falling edge
ci-3,2026-12-22,flat,final,6.5,0.0,4.4,,,,,flat across the levels; SS setup, FF hold; ADC window least margin 76.6 ps; transmit 145 of 145 bits in three stages
ci-4,2026-12-22,all,final,6.5,0.0,4.4,,0,,,clean clone at 60dc5ca; 30 of 30 steps in 27 minutes with mutants at every level; figures equal ci-3
synth-2,2026-12-23,veq_slice,synthesis,,,,,,10823.8,58535,ring constant bits registered (36 flops); proved equal to the RTL
route-4,2026-12-23,veq_slice,final,0.1,0.0,4.2,,0,,,ring constant bits registered; RAM clock on a leaf net at 314 ps against a register mean of 266 ps
route-4,2026-12-23,veq_top,final,-431.5,-1955.4,21.8,605,0,,,new slice views; 13450 hold buffers; ring_close net detoured up M7 to the north edge
route-5,2026-12-23,veq_top,final,-39.8,-47.9,31.9,,0,,,memory clocks on their own buffers; unbounded tree
route-6,2026-12-23,veq_top,final,0.1,0.0,34.1,,0,,,tree skew limited to 25 ps; 6213 hold buffers; flat SS setup -2.6 and skew 20.9 ps
route-7,2026-12-23,veq_slice,final,3.3,0.0,5.2,,0,,,partition grid M5 1.35 um and M6 2.7 um; setup repaired to 5 ps
route-7,2026-12-23,veq_adapt,final,9.4,0.0,11.7,,0,,,banks on their own clock buffers at 212 ps against a register mean of 205 ps; FF hold 10.7
route-7,2026-12-23,veq_top,final,10.8,0.0,15.7,392,0,,,new partition grids and plate-density M8/M9; flat skew 46.0 ps SS over the 33.9 ps bound
route-8,2026-12-23,veq_top,final,12.9,0.0,13.7,,0,,,partition clock pins delayed to the top's registers; flat skew 19.4 ps SS; flat shift hold -6.5 ps FF
route-9,2026-12-23,veq_top,final,-12.9,-73.2,24.8,,0,,,two buffers on each partition scan input; ECO with buffering fell to -366 ps and was rejected
route-10,2026-12-23,veq_top,final,-16.3,-77.1,25.0,,0,,,setup repaired to 10 ps
route-11,2026-12-23,veq_top,eco,2.2,0.0,38.2,392,0,,45743,ECO sizing cells alone; FF hold 10.1; 15253 hold buffers; flat SS setup +2.2 FF hold +10.7 skew 30.5 ps
signoff-slice-1,2026-12-23,veq_slice,signoff,4.5,0.0,9.3,,0,18166,69047,SIGNOFF PASS on the slice laid out at 4eef2a3 (the same DEF as the CI build at c4456ca); IR 0.18%; clock slew 27 ps; port skew 10.2 ps; power 75.9 mW
signoff-adapt-2,2026-12-23,veq_adapt,signoff,14.1,0.0,-1.4,,0,4229,14644,SIGNOFF OPEN at c4456ca; scan_in[3] unbuffered to its chain head (hold -1.4 ps SS, port buffer); IR 0.42%; clock slew 31.7 ps; port skew 7.9 ps; power 61.4 mW
ci-6,2026-12-23,veq_top,final,12.0,0.0,33.5,515,0,,36923,clean clone at c4456ca; FF hold +11.6; 5619 hold buffers; top netlist synthesized on the current views; the same layout in a second clone
ci-6,2026-12-23,flat,final,8.0,0.0,10.7,,,,,clean clone at c4456ca; SS hold +30.3; skew across the partition ports 35.9 ps SS (6 pairs over 33.875) and 20.8 ps FF; ADC least margin 84.4 ps; 33 of 34 CI steps passed
grid-1,2026-12-23,veq_slice,final,3.5,0.0,8.0,,0,,,supply pins cut to pieces under the top's M7 pairs every 10.8 um; ECO repair from -3.1 ps; own IR 0.25% (so-slice-1); FF hold 12.2
grid-1,2026-12-23,veq_adapt,final,7.5,0.0,10.6,,0,,,supply pins cut to pieces under M7 pairs every 2.7 um; own IR 0.46% (so-adapt-2; 0.98% at 10.8 um in so-adapt-1)
grid-2,2026-12-23,veq_top,final,-1.8,-1.8,1.0,,0,,,M7 pairs every 2.7 um over the adaptation; misses 1.8 ps on u_ahb_slave.request_word to u_register_rx.word; ECO rejected
ir-1,2026-12-23,veq_top,signoff,,,,,,,,--only ir on route-12 with the old point sources (so-top-1-points); 1.52% VDD at the ADC; adaptation 0.43% / 0.68%
ir-2,2026-12-23,veq_top,signoff,,,,,,,,--only ir on route-12 with sources along each pad's chords (so-top-1); 1.35% VDD / 1.32% VSS at the east end of the middle channel; ADC 1.01%; grid and lvs pass
route-12,2026-12-23,veq_slice,final,3.5,0.0,10.7,,0,,,FF hold 11.9; buffer at every scan input; sign-off slack and electrical pass (setup 1.7 hold 12.8)
route-12,2026-12-23,veq_adapt,final,3.9,0.0,17.4,,0,,,FF hold 10.8; buffer at every scan input; sign-off slack and electrical pass (setup 2.7 hold 10.9)
route-12,2026-12-23,veq_top,final,4.3,0.0,16.0,,0,,,FF hold 5.7; lockup flops lead chains 20 and 21; hold margin -40 after global routing; 3075 hold buffers; sign-off clocks pass (port skew 32.5 ps slew 57.3 ps); rx_rst_n unbuffered; FF hold -0.25 at tx_in; flat skew 41.7 ps (12 pairs)
route-13,2026-12-23,veq_top,final,-29.8,-267.5,27.4,,0,,,FF hold 9.3; partition pins moved up the tree; 5192 hold buffers; flat skew 32.4 ps (0 pairs); sizing ECO rejected on 1 router violation
route-14,2026-12-23,veq_top,final,-26.2,-267.7,33.6,,0,,,stopped in the ECO: a hold margin of 0 padded 3264 ends with 2740 buffers
route-15,2026-12-23,veq_top,eco,3.2,0.0,34.6,502,0,,,FF hold 7.0; no repair after global routing; ECO with buffering from -31.2; 4765 hold buffers (4278 from the hook after global routing); flat skew 29.8 ps SS 15.9 FF; sign-off port skew 37.5 ps and clock slew 70.2 ps TT
route-15x,2026-12-23,veq_top,eco,-11.8,-23.2,1.7,,0,,,route-15 clock tree without the hold pass after global routing; 487 hold buffers; routed hold -6.0 SS -3.7 FF before the ECO
route-16,2026-12-23,veq_top,eco,10.1,0.0,25.1,,0,,,FF hold 2.6; ports without a buffer get one; pins moved two levels up; 6691 hold buffers; flat skew 47.9 ps (50 pairs); sign-off slew 337 ps at the root multiplexer's scan_clk input and FF hold -1.7 at tx_in
route-17,2026-12-23,veq_top,eco,7.9,0.0,22.0,,0,,,FF hold 6.4; pins moved past the leaf buffer only; no repair after global routing; 3880 hold buffers; flat skew 23.1 ps (0 pairs); sign-off slew 370 ps on 13 pins and shift hold -6.0 ps at scan_in[20]; equiv passed
route-18,2026-12-23,veq_top,final,3.2,0.0,20.0,,0,,,FF hold 7.2; hold margin -40 after global routing again; own chain heads behind two delay buffers; 4798 hold buffers; flat skew 34.1 ps (1 pair) SS 25.7 FF; sign-off slack and electrical pass (setup 9.3 hold 4.5); gather leaf of 85 um at 87 ps clock slew TT and 46.5 ps port skew
route-19,2026-12-23,veq_top,eco,10.2,0.0,12.5,,0,,,FF hold 14.7; leaves within 40 um; ECO with buffering from -5.3; 3843 hold buffers; flat skew 23.6 ps SS 21.4 FF (0 pairs); sign-off slack and electrical pass (setup 19.3 hold 7.2); port skew 34.6 ps at the gather output registers
route-20,2026-12-23,veq_slice,eco,5.2,0.0,5.2,,0,,,eight-bank RTL at 2a22549 with the merged grid and scan changes; FF hold 9.7; ECO from -4.4 ps
route-20,2026-12-23,veq_adapt,eco,6.0,0.0,11.1,,0,,,eight banks along the south edge; FF hold 11.2; nothing for the ECO
route-20,2026-12-23,veq_top,eco,19.0,0.0,17.8,,0,,,hold repair at global routing kept; FF hold 1.1; 4956 hold buffers
route-21,2026-12-23,veq_top,eco,16.9,0.0,17.8,,0,,,route-20 partitions; no hold repair at global routing (ROUTE_HOLD_REPAIR = 0); ECO from -89.4 ps TNS; FF hold 1.1; 887 hold buffers
route-22,2026-12-23,veq_top,eco,15.3,0.0,0.7,,0,,,route-21 with four delay buffers at the top's own chain heads; sign-off slack 15.3 / 0.7 ps; clocks pass (port skew inside the bound); electrical fails on one scan input slew at u_ring_close.carry_out[31]
ci-8,2026-12-23,veq_top,eco,12.0,0.0,3.7,,0,,,clean clone at 1499f03; FF hold +1.9; same partitions as route-20; 36 of 38 CI steps passed (floorplan check wanted six banks, flat FF shift hold -4.21 ps at the chain 21 head), both mended or listed at a7a5a60
ci-8,2026-12-23,flat,final,6.2,0.0,4.1,,,,,clean clone at 1499f03; skew across the partition ports within 33.875 ps; ADC margins 106.7 / 129.3 ps at SS; FF shift hold -4.21 ps at scan_in[21] (listed)
slice-8,2026-12-23,veq_slice,signoff,7.4,0.0,5.7,,0,10994,68649,whole sign-off of the eight-bank slice (layout of ci-8 and of this round; views identical by checksum); SIGNOFF PASS; power 75.9 mW
adapt-8,2026-12-23,veq_adapt,signoff,7.2,0.0,11.0,,0,2207,,whole sign-off of the eight-bank adaptation without --record; 26 checks pass (IR included) and record fails only on figures not yet written; power 79.6 mW
route-23,2026-12-23,veq_top,eco,13.8,0.0,1.9,,0,,,six delay buffers at the top's own chain heads; flat FF shift hold +2.25 ps but the clock tree came out 48 ps shorter and slice 0's port registers 40 ps late: flat skew 55.5 ps at SS (955 of 2484 pairs over); sign-off hold -0.8 ps at tx_in_data[106] and 14 scan-enable slews; rejected
route-24,2026-12-23,veq_top,eco,16.5,0.0,1.9,,0,,,ci-8 layout again (same clock tree) with slew repair in the ECO, scan_en still held: 6 slew and load misses to 1
route-25,2026-12-23,veq_top,eco,16.5,0.0,9.4,,0,4955.57,32668,route-24 with scan_en free for slew and a 4 ps hold margin in the ECO (605 hold buffers, 1874 in all); sign-off slack +22.3 / +0.8 ps and clocks pass; electrical open on 2 west-strip pins; flat SS setup +6.2 hold +20.7 skew 21.8 ps; FF hold +10.1; FF shift hold -4.52 ps at the chain 21 head (listed)
eco-ndr-1,2026-12-23,veq_top,eco,,,,,1,,,scratch session on route-25: the two west-strip slew nets given double width and spacing on M2 to M7 and routed again; one short left after ten rounds and extraction refused the layout; not taken into the flow
rel-1,2026-12-23,all,signoff,22.3,0.0,0.8,,0,,,make signoff on a clean clone of ebc69b6: slice and adaptation SIGNOFF PASS; top FAIL on lvs and drc (the partitions' via cell VIA56_4_2_66_58 clashed in the top's GDS merge) and open on electrical (2 slews)
rel-2,2026-12-23,all,signoff,22.3,0.0,0.8,,0,,,make signoff on a clean clone of ba6dae7 with an empty HOME: veq_slice and veq_adapt SIGNOFF PASS; veq_top SIGNOFF OPEN (27 passed; electrical open on 2 west-strip slews); flat timing OPEN on the listed chain 21 head only; make signoff exits 1 for the open top
route-26,2026-12-23,veq_top,eco,16.5,0.0,9.4,,0,4955.64,32669,route-25 again on a fresh machine (same DEF by checksum) with the shift-mode hold ECO after the functional one: chain 21 head -4.12 to +8.26 ps with one buffer; flat FF shift hold +7.86; sign-off setup / hold +22.3 / +12.4 ps; electrical open on the same 2 slews
eco-order-1,2026-12-23,veq_top,eco,-418.7,-1041.3,9.2,,0,,,shift-mode hold ECO ahead of the functional one: the functional repair then ended at -418.7 ps and 24 slew misses and was not kept; order reversed
eco-round-2,2026-12-23,veq_top,eco,16.5,0.0,9.4,,2,,,second functional ECO round on route-25 for the 2 slews: 4 cells sized and 1 buffer; the route left 2 M6 shorts at the slice corners of the middle channel's west mouth; not kept
route-27,2026-12-23,veq_top,eco,10.5,0.0,6.5,,0,4925.09,31991,ring-close inverters joined to the west strip (530 to 770 cells): 0 slew misses before the ECO; sign-off electrical passes, slack +16.3 / +2.0 ps; clocks fail on a gather leaf (clock slew 64.5 ps at TT, port skew 41.1 ps at SS); flat SS boundary skew 34.5 ps
route-28,2026-12-23,veq_top,eco,19.9,0.0,5.5,,0,4977.83,32518,leaf buffers more than 20 um from their registers moved to them (33): the strip leaves were legalized back; clock slew passes, port skew 38.4 ps at SS; sign-off +24.1 / +0.7 ps
route-29,2026-12-23,veq_top,eco,16.2,0.0,6.7,,0,4939.33,32147,route-28 with a strip's leaf buffers joined to its group (66 moved): port skew 53.4 ps at SS (96 of 149 over); not kept
route-30,2026-12-23,veq_top,eco,13.3,0.0,9.5,126,0,4950.46,32091,tree built and legalized with the strips' fences lifted and its buffers inside a strip joined to it: electrical passes, port skew 35.8 ps at SS (31 of 149, listed); sign-off +16.7 / +2.9 ps; flat SS setup +6.2 hold +30.5 skew 25.4; FF hold +8.0 skew 14.8
route-31,2026-12-23,veq_top,eco,13.3,0.0,9.5,126,0,4950.46,32091,route-30 with -max_skew 15: the tree builder kept the same tree (same DEF by checksum); dropped
eco-clock-1,2026-12-23,veq_top,eco,13.3,0.0,1.9,,0,,,routed ECO on route-30 feeding 14 strip leaves from one level higher: extraction read the gather leaves 47.4 ps after the mean (40.3 before) and hold 1.9 ps; not kept
rel-3,2026-12-24,all,signoff,16.7,0.0,2.9,,0,,,make signoff on a clean clone of 3ecaba9 with an empty HOME: veq_slice and veq_adapt SIGNOFF PASS; veq_top SIGNOFF OPEN (27 passed; clocks open on the gather registers' port skew 35.8 ps at SS); the project's own checks pass; the top's sign-off ran again alone after being killed for memory beside a CI run
clock-match-1,2026-12-24,veq_top,final,13.3,0.0,9.5,126,0,4950.46,32091,route-30 timed as the final report loads it and as sign-off does: the flow's report read the late arrival and the helper's mean left out the capture flops (407.0 against 385.2 ps); with clock_arrivals.tcl the mean agrees within 0.6 ps at SS and 1.5 ps at FF and the gather registers within about 5 ps
eco-branch-1,2026-12-24,veq_top,eco,13.3,0.0,9.5,126,0,4946.20,32022,route-30 with one delay stage taken out of the whole east branch (target 20 ps): sign-off port skew 29.1/23.2/19.1 ps at SS/TT/FF; flat skew across the partition ports 35.8 ps at SS (slice 3 to gather middle_data[111]); not kept
eco-branch-2,2026-12-24,veq_top,eco,13.3,0.0,9.5,126,0,4950.45,32091,port leaves only, no more than 10 ps ahead of the rest: the flow read them 6.1 ps late and a stage 16.3 ps, so nothing changed; the layout equals route-30's after the ECO
eco-branch-3,2026-12-24,veq_top,eco,13.3,0.0,5.9,126,0,4949.65,32065,port leaves split but a leaf with the fec_clk port buffer counted as mixed and a scan end moved a channel leaf: dec_data[129] stayed at +26.6 ps in the flow; stopped
eco-branch-4,2026-12-24,veq_top,eco,13.3,0.0,9.4,126,0,4951.27,32094,a leaf joins the port branch when port registers are half of it: sign-off port skew 28.7/23.1/20.6 ps; flat skew 35.05 ps at SS on middle_data[5] of a port leaf; not kept
eco-branch-5,2026-12-24,veq_top,eco,13.3,0.0,9.4,126,0,4951.43,32096,channel registers of port leaves join the nearest channel leaf: sign-off clocks pass (28.7/23.6/21.0 ps) and 16 more checks (drc not run); setup +16.7 hold +2.5 ps; flat SS skew 25.4 FF 17.0 hold +7.7; 1085 hold buffers; kept (commit 8055bf9)
rel-4,2026-12-24,veq_slice,signoff,7.4,0.0,5.7,,0,10993.6,68649,make signoff on a clean clone of 8055bf9 with an empty HOME: SIGNOFF PASS (26 passed); figures as in rel-3
rel-4,2026-12-24,veq_adapt,signoff,7.2,0.0,11.0,,0,2207,15637,make signoff on a clean clone of 8055bf9: SIGNOFF PASS (26 passed); figures as in rel-3
rel-4,2026-12-24,veq_top,signoff,16.7,0.0,2.5,126,0,4951.44,32096,make signoff on a clean clone of 8055bf9: SIGNOFF PASS (28 passed); port skew 28.7/23.6/21.0 ps at SS/TT/FF; final DEF equals eco-branch-5; flat SS setup +6.2 hold +30.5 skew 25.4, FF hold +7.7 skew 17.0; every project check passes; make signoff exits 0 in 118.5 min
eco-clip-13,2026-12-24,veq_top,eco,1.5,0.0,9.3,14,0,5089.44,33312,clip-flag ECO on rel-4's routed top (make eco-layout): 1092 cells copied in and 260 by the repair and 136 swept; overflow is the incremental global route's before its reroute; flat SS setup +1.5 hold +26.4; kept
signoff-eco-13,2026-12-24,veq_top,signoff,10.1,0.0,2.5,14,0,5089.44,33312,the ECO's sign-off configuration on eco-clip-13 in the working build: 29 checks pass (frozen, equiv, rtl, slack, clocks, drc, lvs, ir, gatesim, coverage, mutants, goals among them); levels and record fail since the partitions' runs and the --record row belong to a release run; port skew 28.1 ps; IR 1.11%
rel-5,2026-12-24,veq_slice,signoff,7.4,0.0,5.7,,0,10993.6,68649,make signoff on a clean clone of 025de21 beside the lock with an empty HOME: SIGNOFF PASS (27 passed); final DEF as in rel-4
rel-5,2026-12-24,veq_adapt,signoff,7.2,0.0,11.0,,0,2207,15637,make signoff on a clean clone of 025de21: SIGNOFF PASS (27 passed); final DEF as in rel-4
rel-5,2026-12-24,veq_top,signoff,10.1,0.0,2.5,14,0,5089.44,33312,release 1.2: make signoff on a clean clone of 025de21 signs off the ECO'd top (signoff/veq_top_clip.toml): SIGNOFF PASS (30 passed; lock and frozen run); base top's final DEF equals rel-4 and the ECO'd equals eco-clip-13; port skew 28.0/23.0/20.5 ps; clock slew 53.3 ps at TT; flat SS setup +1.5 hold +26.4 skew 25.7, FF hold +7.7 skew 17.2; every project check passes; make signoff exits 0 in 135.6 min; handoff and check-handoff pass
trial-1,2026-12-25,veq_top,signoff,-1.6,-1.6,2.5,14,0,5089.44,33312,signoff run --only frozen,timing,power,goals on the first swap's top: setup at SS fails by 1.58 ps from u_gather.middle_data[10] to the decision port register u_gather.dec_data[10] (the ports' own clock branch); the tool had 10 ps; run stopped; the port registers' neighbours are held in the next swap
trial-2,2026-12-25,veq_adapt,signoff,7.9,0.0,10.8,,0,2207,15637,signoff run --only frozen,timing,power,goals on the kept swap's adaptation: everything passes but goals: leakage_power_mw 1.0347 against 1.03403; power 79.551 mW
trial-2,2026-12-25,veq_slice,signoff,7.0,0.0,5.3,,0,10993.6,68649,the same on the kept swap's slice: leakage_power_mw 0.14575 against 0.14435 fails; frozen, slack, clocks, power pass
trial-2,2026-12-25,veq_top,signoff,9.7,0.0,2.5,14,0,5089.44,33312,the same on the kept swap's top: frozen, slack, clocks (22 of 22) pass; power and goals cannot run without the partitions' whole runs under build/signoff
rel-6,2026-12-25,veq_slice,signoff,7.0,0.0,5.3,,0,10993.6,68649,release 1.3: make signoff on a clean clone of ef4e07d beside the lock with an empty HOME: SIGNOFF OPEN (28 passed; goals open: leakage_power_mw 0.14575 against 0.14435); 12542 cells swapped to RVT; leakage TT/SS/FF 0.1458/0.3212/0.1401 mW; power 75.497 mW
rel-6,2026-12-25,veq_adapt,signoff,7.9,0.0,10.8,,0,2207,15637,release 1.3: SIGNOFF OPEN (28 passed; goals open: leakage_power_mw 1.0347 against 1.03403); 3192 cells swapped; leakage TT/SS/FF 1.0347/1.0718/1.0334 mW; power 79.552 mW
rel-6,2026-12-25,veq_top,signoff,9.7,0.0,2.5,14,0,5089.44,33312,release 1.3: the recovered ECO'd top (signoff/veq_top_vt.toml): SIGNOFF OPEN (28 passed; goals open: leakage_power_mw 0.011964 against 0.00784; levels open as the partitions' runs are); 5841 cells swapped; port skew 28.1 ps; clock slew 53.3 ps; flat SS setup +1.8 hold +26.1, FF hold +7.7; every project check passes; make signoff exits 1 on the open levels in 164.5 min
start-2,2026-12-25,veq_adapt,signoff,17.8,0.0,11.2,,0,2203.7,15636,the recovery's new start: the adaptation laid out from the patched sources with the scheduler's order mend; signoff --only timing in the working build (setup SS/TT/FF 17.81/62.34/84.07 hold 17.39/15.15/11.15 port skew 7.65); power runs TT/SS/FF leakage 1.0368/1.0908/1.0345 mW; its final DEF is the start that vt-start-check holds
start-2,2026-12-25,veq_top,signoff,24.3,0.0,5.0,13,0,5054.49,32996,the recovery's new start: the top laid out with the mended ADC abstract and the new adaptation views then the clip ECO; signoff --only timing in the working build (setup SS/TT/FF 24.25/153.99/205.21 hold 30.34/16.23/5.01 port skew 27.93 clock slew 49.5); power runs TT/SS leakage 0.0177/0.1835 mW (FF stopped); overflow is the ECO's incremental global route before its reroute; flat SS setup +3.2 hold +32.1 skew 30.2
rel-7,2026-12-25,veq_slice,signoff,7.0,0.0,5.3,,0,10993.6,68649,release 1.4: make signoff on a clean clone of 530dfb3 beside the lock with an empty HOME: SIGNOFF OPEN (28 passed; goals open: leakage_power_mw 0.14575 against 0.14435); the layout is release 1.3's; leakage TT/SS/FF 0.1458/0.3212/0.1401 mW
rel-7,2026-12-25,veq_adapt,signoff,13.2,0.0,11.1,,0,2203.7,15636,release 1.4: the recovered adaptation from the patched sources: SIGNOFF FAIL (28 passed; goals fail setup_slack_func_SS_ns 0.013197 against 0.015807 unlisted at the run and leakage_power_mw 1.0348 against 1.03394 listed); 2794 cells swapped; leakage TT/SS/FF 1.0348/1.0722/1.0334 mW; power 79.578 mW
rel-7,2026-12-25,veq_top,signoff,10.0,0.0,5.0,13,0,5054.49,32996,release 1.4: the recovered ECO'd top with the mended ADC abstract: SIGNOFF FAIL (28 passed; goals fail setup_slack_func_SS_ns 0.010006 against 0.022254 unlisted at the run and leakage_power_mw 0.011526 against 0.00888 listed; levels fail with the adaptation's run); 5935 cells swapped; port skew 28.0 ps; clock slew 49.3 ps; flat SS setup +2.8 hold +31.7 FF hold +8.4; no signal shape inside the ADC below M8
guard-1,2026-12-26,veq_adapt,signoff,17.3,0.0,11.1,,,2203.7,15636,the swap with the guard tied to the goal (16.807 ps in the layout tool) in the working build at commit bae58d9: 2694 cells swapped (least slack at a swapped cell 16.91 ps in the layout tool); signoff --only timing: setup SS/TT/FF 17.32/62.03/84.07 hold 17.61/14.82/11.15 port skew 7.65; every timing goal passes
guard-1,2026-12-26,veq_top,signoff,23.4,0.0,5.0,13,,5054.49,32996,the swap with the guard tied to the goal (23.254 ps in the layout tool) in the working build at commit bae58d9 with the new adaptation views: 5412 cells swapped (least slack at a swapped cell 23.26 ps in the layout tool); signoff --only timing: setup SS/TT/FF 23.45/153.99/205.21 hold 30.34/16.23/5.01 port skew 27.98; worst setup path the trim's gain register to its product; every timing goal passes
rel-8,2026-12-26,veq_slice,signoff,7.0,0.0,5.3,,0,10993.6,68649,release 1.5: make signoff on a clean clone of dd7c0ed beside the lock with an empty HOME: SIGNOFF OPEN (28 passed; goals open: leakage_power_mw 0.14575 against 0.14435); the layout is release 1.3's (guard 10 ps); leakage TT/SS/FF 0.1458/0.3212/0.1401 mW
rel-8,2026-12-26,veq_adapt,signoff,17.3,0.0,11.1,,0,2203.7,15636,release 1.5: the recovered adaptation with the guard at 16.807 ps: SIGNOFF OPEN (28 passed; goals open: leakage_power_mw 1.0349 against 1.03394; setup_slack_func_SS_ns 0.017316 against 0.015807 met); 2694 cells swapped; leakage TT/SS/FF 1.0349/1.0733/1.0335 mW (SS from the power run repeated alone after the run lost it to the memory limit); power 79.579 mW
rel-8,2026-12-26,veq_top,signoff,23.4,0.0,5.0,13,0,5054.49,32996,release 1.5: the recovered ECO'd top with the guard at 23.254 ps: SIGNOFF OPEN (28 passed; goals open: leakage_power_mw 0.012356 against 0.00888; setup_slack_func_SS_ns 0.023445 against 0.022254 met; levels open with the partitions' runs); 5412 cells swapped; port skew 28.0 ps; clock slew 49.4 ps; flat SS setup +3.5 hold +31.7 FF hold +8.4; leakage TT/SS/FF 0.0124/0.1334/0.0074 mW
