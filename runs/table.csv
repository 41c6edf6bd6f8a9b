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
