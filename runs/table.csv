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
