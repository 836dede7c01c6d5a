run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
part_first_place,gj_part,global_place,-97.4,-195282.3,37.3,0.0999,,3381.1,WAYS 4; first RTL; chains not yet stitched
part_first_place,gj_part,detail_place,-22.1,-5461.9,37.5,,,3389.0,WAYS 4; first RTL; chains not yet stitched
part_stitched,gj_part,global_place,-175.4,-12356.4,-7.8,0.0994,,3324.0,WAYS 4; four chains stitched after global placement
part_stitched,gj_part,detail_place,0.0,0.0,-7.8,,,3324.6,WAYS 4; four chains stitched after global placement
part_four_ways,gj_part,detail_place,-7.6,-7.6,11.7,,,3325.5,WAYS 4; last four-way RTL; 24465 cells; 22.5% SLVT
top_first_place,gj_top,global_place,-308.7,-922782.1,12.9,0.0991,,9287.8,WAYS 4 partition views (placed); 61228 cells with taps
top_first_place,gj_top,detail_place,-223.3,-38303.6,13.0,,,9322.9,WAYS 4 partition views (placed); 24.4% SLVT; before the LVT return
top_spill_south,gj_top,global_place,-240.3,-991190.6,12.6,0.0984,,9122.1,WAYS 4; spill pins over the partitions on M7
top_spill_south,gj_top,detail_place,-234.2,-447266.6,12.7,,,9141.8,WAYS 4; worst path m_spill_tdata[202]; 22.0% SLVT
top_spill_channels,gj_top,global_place,-253.0,-1164368.2,12.9,0.0995,,9122.0,WAYS 4; spill pins in the channels on M5 and M7
top_spill_channels,gj_top,detail_place,-146.9,-255465.7,13.1,,,9164.4,WAYS 4; worst path into u_part0/scan_en; floorplan check passed
part_three_ways,gj_part,global_place,-153.0,-153.0,11.2,0.0984,,2775.7,WAYS 3; outline 72.576 x 181.440 um
part_three_ways,gj_part,detail_place,0.0,0.0,11.3,,,2776.0,WAYS 3; SLVT 25.2% before the return to LVT and 22.0% after
top_three_ways,gj_top,floorplan,,,,,,,WAYS 3; stopped: strip 30.1 um high against 53.4 um for the staging SRAM rows
part_ways4_tree1,gj_part,detail_place,-8.0,-8.0,12.0,,,3325.5,WAYS 4; first clock tree
part_ways4_tree1,gj_part,stitch,-8.0,-8.0,12.0,,,3325.3,WAYS 4; first clock tree
part_ways4_tree1,gj_part,cts,-37.0,-37.0,12.0,,,3636.7,WAYS 4; first clock tree
part_ways4_tree2,gj_part,cts,-23.0,-23.0,12.0,,,3570.3,"WAYS 4; SRAM clocks one level above the leaves, useful skew on in_ready"
part_ways4_tree2,gj_part,global_route,-20.0,-20.0,13.0,0,,3589.0,"WAYS 4; SRAM clocks one level above the leaves, useful skew on in_ready"
part_ways4_tree2,gj_part,route,-17.0,-200.0,6.0,0,2,3589.0,"WAYS 4; SRAM clocks one level above the leaves, useful skew on in_ready; markers where SRAMs of a column abut"
part_ways4_tree2,gj_part,eco,0.0,0.0,12.0,0,2,3602.6,"WAYS 4; SRAM clocks one level above the leaves, useful skew on in_ready; scripted ECO on the routed database"
part_ways3,gj_part,detail_place,0.0,0.0,11.0,,,2776.0,WAYS 3; before the return to four ways
part_ways3,gj_part,stitch,0.0,0.0,11.0,,,2776.0,WAYS 3; before the return to four ways
part_ways3,gj_part,cts,0.0,0.0,12.0,,,2992.3,WAYS 3; before the return to four ways
part_ways3,gj_part,global_route,0.0,0.0,14.0,0,,3001.4,WAYS 3; before the return to four ways
part_ways3,gj_part,route,-24.0,-332.0,10.0,0,1,3001.4,WAYS 3; before the return to four ways; markers where SRAMs of a column abut
part_ways3_eco,gj_part,eco,-49.0,-819.0,13.0,0,1,3006.8,WAYS 3; ECO timed its edits by estimate and the output queue's select net routed slower
part_ways4_margins,gj_part,detail_place,-8.0,-8.0,12.0,,,3325.5,WAYS 4; slew and load margins of 20% and a 20 ps setup margin after global route
part_ways4_margins,gj_part,stitch,-8.0,-8.0,12.0,,,3325.3,WAYS 4; slew and load margins of 20% and a 20 ps setup margin after global route
part_ways4_margins,gj_part,cts,-23.0,-23.0,12.0,,,3570.4,WAYS 4; slew and load margins of 20% and a 20 ps setup margin after global route
part_ways4_margins,gj_part,global_route,-18.0,-59.0,14.0,0,,3594.5,WAYS 4; slew and load margins of 20% and a 20 ps setup margin after global route
part_ways4_margins,gj_part,route,-7.0,-11.0,8.0,0,2,3594.5,WAYS 4; slew and load margins of 20% and a 20 ps setup margin after global route
part_ways4_margins,gj_part,eco,0.0,0.0,12.0,0,2,3608.7,"WAYS 4; sign-off run 2: timing passes, drop 0.45% against 0.3%"
part_ways4_padded,gj_part,cts,-24.0,-24.0,12.0,,,3519.2,"WAYS 4; tree without dummy loads, tree buffers padded by four sites"
part_ways4_padded,gj_part,global_route,-21.0,-21.0,13.0,0,,3541.1,"WAYS 4; tree without dummy loads, tree buffers padded by four sites"
part_ways4_padded,gj_part,route,-12.0,-12.0,8.0,0,2,3541.1,"WAYS 4; tree without dummy loads, tree buffers padded by four sites"
part_ways4_padded,gj_part,eco,-7.0,-25.0,12.0,0,2,3552.9,"WAYS 4; sign-off run 3: timing passes, drop 0.46% against 0.3%"
part_ways4_sram_buffers,gj_part,cts,-20.0,-20.0,13.0,,,3504.5,WAYS 4; each SRAM clock pin on a buffer of its own
part_ways4_sram_buffers,gj_part,global_route,-15.0,-15.0,14.0,0,,3511.1,WAYS 4; each SRAM clock pin on a buffer of its own
part_ways4_sram_buffers,gj_part,route,-6.0,-6.0,9.0,0,2,3511.1,WAYS 4; each SRAM clock pin on a buffer of its own
part_ways4_sram_buffers,gj_part,eco,-3.0,-13.0,13.0,0,2,3521.6,"WAYS 4; sign-off run 4: setup -3.0 ps on 9 endpoints, drop 0.33% against 0.3%"
part_ways4_eco40,gj_part,eco,-3.0,-10.0,13.0,0,2,3522.2,"WAYS 4; ECO setup margin 40 ps; sign-off run 5: setup -2.8 ps on 8 endpoints, drop 0.34% against 0.3%"
top_upright1,gj_top,global_place,-157.2,-411996.3,13.4,0.0987,,9216.0,upright staging SRAMs in two pairs; routed partition views; test_mode held low
top_upright1,gj_top,detail_place,-94.4,-57024.4,13.5,,,9237.3,worst path m_spill_tready into the spill output queue's head select
top_upright2,gj_top,global_place,-83.8,-172.0,13.0,0.0987,,9233.6,queue head select without the pop; spill control pins with the first row; scan_en given two cycles
top_upright2,gj_top,detail_place,-24.1,-402.3,13.0,,,9248.2,17 m_spill_tdata sign bits; capture met; hold after the launch-clock multicycle
part_gap_straps,gj_part,global_place,-164.4,-164.4,11.8,0.0991,,3323.2,WAYS 4; SRAMs of a column 0.288 um apart; M5 straps at 3.24 um
part_gap_straps,gj_part,detail_place,-12.8,-12.8,11.5,,,3324.8,WAYS 4; SRAMs of a column 0.288 um apart; M5 straps at 3.24 um
part_gap_straps,gj_part,stitch,-13.5,-13.5,11.5,,,3324.2,WAYS 4; SRAMs of a column 0.288 um apart; M5 straps at 3.24 um
part_gap_straps,gj_part,cts,-16.0,-17.0,11.0,,,3504.7,WAYS 4; SRAMs of a column 0.288 um apart; M5 straps at 3.24 um
part_gap_straps,gj_part,global_route,-11.0,-11.0,14.0,0,,3513.1,WAYS 4; SRAMs of a column 0.288 um apart; M5 straps at 3.24 um
part_gap_straps,gj_part,route,-4.0,-4.0,10.0,0,0,3513.1,WAYS 4; SRAMs of a column 0.288 um apart; M5 straps at 3.24 um
part_gap_straps_hold18,gj_part,eco,-15.0,-304.0,15.0,0,0,3631.2,ECO with hold repaired to 18 ps: 1606 hold buffers on the scan paths; stopped and run again at 14 ps
part_gap_straps,gj_part,eco,0.0,0.0,13.0,0,0,3521.5,"WAYS 4; SRAMs of a column 0.288 um apart; M5 straps at 3.24 um; ECO at 14 ps hold: 101 hold buffers, one clock skewed"
part_gap_straps,gj_part,eco2,0.0,0.0,13.0,0,0,3523.5,WAYS 4; SRAMs of a column 0.288 um apart; M5 straps at 3.24 um; second ECO round: 16 hold buffers
part_rebuild,gj_part,route,-3.0,-3.0,10.0,0,0,3512.9,WAYS 4; run 7's sources rebuilt from an empty build folder; stages up to global route as run 7
part_rebuild,gj_part,eco,-8.0,-8.0,14.0,0,0,3522.2,first ECO round left in_valid to in_ready at -8 ps
part_rebuild,gj_part,eco2,0.0,0.0,14.0,0,0,3523.7,"second ECO round; sign-off run 8: SIGNOFF PASS, setup +7.1 ps, FF hold 13.9 ps"
top_part_run8,gj_top,global_place,-50.4,-680.9,13.3,0.0993,,9180.9,partition views of sign-off run 8; eight threads
top_part_run8,gj_top,detail_place,-19.3,-314.3,13.3,,,9193.9,17 m_spill_tdata bits behind the spill output head register
top_part_run8,gj_top,stitch,-120.0,-1723.2,13.3,,,9186.8,scan_out[19] chain end drives 61 fF; SI load on the m_spill_tdata head register
top_part_run8,gj_top,cts,-64.7,-30462.6,-250.1,,,,stage failed: hold repair stopped at 12930 buffers (RSZ-0060); queue gates 200 ps ahead of their registers; lite_clk tree 376 to 728 ps
top_gate32,gj_top,global_place,-45.3,-332.7,12.8,0.0991,,9336.9,queue gates of 32 flops (426 gates); partition views of sign-off run 8; eight threads
top_gate32,gj_top,detail_place,-9.6,-15.1,13.0,,,9351.9,queue gates of 32 flops
top_gate32,gj_top,stitch,-129.1,-1437.5,13.0,,,9344.1,"chain ends at the scan ports, repaired in the tree stage"
top_gate32,gj_top,cts,-91.0,-3799.0,-286.0,,,10980.0,tree without insertion delay; 24 setup endpoints; hold repair stopped at 13230 buffers (RSZ-0060); lite_clk hold figure from a session with SS and FF together
top_gate32,gj_top,global_route,,,,34946,,,"stopped at extra iteration 24 of 100 after 55 min; first-pass overflow 34946 (M2 22158, M4 11120), horizontal over the partitions and in the top strip"
top_channel_block,gj_top,global_place,-248.8,-34214.6,12.7,0.0986,,9391.8,trial: hard placement blockages in the channels up to y = 150 um; detailed placement then failed (DPL-0036)
top_fp_t1,gj_top,detail_place,0.0,0.0,13.6,27713,,9325.9,trial: each spill stream in one channel; overflow is the first-pass global route probe
top_fp_t2,gj_top,detail_place,0.0,0.0,13.3,47707,,9427.1,trial: t1 with the SRAM group one partition west; placed WNS -348.9
top_fp_t3,gj_top,detail_place,0.0,0.0,14.2,30843,,9402.1,trial: t1 with the SRAM pairs over the first two channels; placed WNS -302.8
top_fp_t4,gj_top,detail_place,0.0,0.0,13.3,12437,,9368.7,trial: t1 with soft blockages in the channels and under the SRAMs; placed WNS -132.6
top_fp_t5,gj_top,detail_place,0.0,0.0,14.0,6649,,9580.2,trial: t4 at placement density 0.45; placed WNS -209.6; taken into the flow
top_fp_t5,gj_top,stitch,-20.0,-34.4,14.0,,,9575.3,t5 floorplan in the flow
top_fp_t5,gj_top,cts,-61.6,-1579.0,0.0,,,11107.9,shift tap; hold to 8 ps with HB cells: 8434 hold buffers; cells 75544; SLVT 21.8%; worst setup m_spill_tready to u_spill/u_output
top_fp_t5,gj_top,global_route,,,,9692,,,first-pass overflow 9692 (M4 7701); not converged after 60 extra iterations in 135 min; stopped at the end of the session; 7251 with the non-default rule taken off
part_rebuild2,gj_part,global_place,-164.4,-164.4,11.8,0.0991,,3323.2,WAYS 4; sources of run 8 rebuilt from an empty build folder at eight threads
part_rebuild2,gj_part,cts,-16.0,-17.0,11.0,,,3504.7,as run 7
part_rebuild2,gj_part,route,-4.0,-4.0,10.0,0,0,3513.1,as run 7
part_rebuild2,gj_part,eco,-3.0,-28.0,13.0,0,0,3521.5,first ECO round left the output queue read select at -3 ps
part_rebuild2,gj_part,eco2,0.0,0.0,13.0,0,0,3524.5,"second ECO round; sign-off run 9: SIGNOFF PASS, setup +10.3 ps, FF hold 12.7 ps"
top_m6,gj_top,global_place,-205.8,-16651.5,14.2,0.0996,,9415.7,partition views of sign-off run 9; floorplan t5; eight threads
top_m6,gj_top,detail_place,-1.3,-1.6,14.1,263,,9589.3,overflow is the first-pass probe with M6 keeping a tenth
top_m6,gj_top,stitch,-19.9,-21.2,14.1,,,9584.1,
top_m6,gj_top,cts,-30.0,-211.0,-79.0,,,11139.9,tree without the non-default rule; port registers -29.9 to +48.0 ps from the mean with 136 clock buffers; hold left on AXI4-Lite registers; six threads in a trial folder
top_m6,gj_top,global_route,-68.6,-1911.0,-22.0,1,,11209.9,M6 keeps a tenth; bounded to 15 extra iterations; worst path through one repair buffer of 214.9 ps
top_m6,gj_top,route,,,,,15,,detailed route stopped at the end of the session in its 53rd iteration with 15 markers (20945 after the first); no routed database
top_pins,gj_top,global_route,-4.0,-11.0,-21.0,0,,11220.1,19 pins moved off the M6 strap ends before pin access; same tree-stage database as top_m6
top_pins,gj_top,route,-50.9,-208.0,-19.0,0,0,11220.1,clean after 21 iterations (30.6 min); top sign-off run 1 on this database finished without ECO
top_pins,gj_top,eco,-69.1,-955.0,-19.0,0,0,11262.0,ECO round from the route: new nets timed with wire-load models; 161 hold buffers; left out of the default path
top_pins,gj_top,drv,-65.0,-326.0,-18.0,0,0,11235.7,"slew round from the route: test_mode buffered, 152 tie cells, 75 buffers; top sign-off run 2 (partial) on this database"
top_pins,gj_top,fix,-26.0,-103.0,-14.0,0,0,11243.9,"fix round from the slew round: clamp_reg clock stages, leaf buffers, 8 wire buffers resized, 12 output repeaters, 20 delay cells, full reroute clean after 21 iterations; top sign-off run 4 on this database"
top_pins,gj_top,vt,-128.0,,0.3,0,0,11243.9,"threshold-voltage round from the fix round with partition views with wires: 165 cells to SLVT (slew, port skew, setup by views and flat) and 90 to RVT (AXI4-Lite hold in shift); setup from -132.2 ps in single-corner SS func; top sign-off runs 6 and 7 on this database"
part_rev1,gj_part,global_place,-191.0,-191.0,11.5,0.0997,,3156.4,registered outputs (922b57d); frozen outline 92.448 um at 53.0%; eight threads
part_rev1,gj_part,detail_place,-2.9,-2.9,11.5,,,3157.7,
part_rev1,gj_part,cts,-11.0,-11.0,13.0,,,3326.4,
part_rev1,gj_part,global_route,-17.0,-17.0,13.0,0,,3331.0,
part_rev1,gj_part,route,0.0,0.0,11.0,0,0,3331.0,
part_rev1,gj_part,eco,-6.0,-6.0,13.0,0,0,3339.8,
part_rev1,gj_part,eco2,0.0,0.0,13.0,0,0,3342.2,second ECO round; hold 13 ps against the 14 ps target; sign-off run 13
top_rev1,gj_top,global_place,-215.1,-18001.6,14.8,0.0982,,9387.9,"top RTL of cd9bc03; margin rows blocked; M7 every 5.4 um and M8/M9 1.8 um every 9.0 um; the netlist is the same with every partition view of the rebuild, so placement was not repeated"
top_rev1,gj_top,detail_place,-2.7,-2.7,14.7,,,9536.9,
top_rev1,gj_top,stitch,-28.1,-440.2,14.7,,,9532.0,
top_rev1,gj_top,cts,-22.2,-77.0,2.0,,,11094.3,rebuilt top on partition run 13's views; partition clock pins 315.9 to 345.4 ps for a mean of 501.6 ps; 8673 hold buffers for 3214 clk and lite_clk to clk endpoints; port registers -29.7 to +38.1 ps from the mean
top_rev1,gj_top,global_route,-40.0,-429.0,-173.0,27,,11182.1,overflow 27 (M6 25; M5 2) left by the 15-iteration bound; setup repair held at -39.5 ps (m_spill_tready to the spill head gates); hold figure is the two-corner session's false AXI4-Lite misses
top_rev1,gj_top,route,-67.0,-414.0,-155.0,,0,11182.1,detailed route clean after 19 iterations in 59.8 min; the last markers were in the south-edge pin field of m_spill at x = 303.4 to 303.8 um; worst setup m_spill_tdata[215] (244.5 ps on the output buffer's wire to the south edge)
top_rev1,gj_top,drv,-111.0,-1820.0,-151.0,0,0,11197.4,"slew round from the route: 152 tie cells, 80 buffers, 36 resized; every net routed again, clean after 7 iterations; worst setup s_spill_tvalid through a BUFx2 that repair_design put on a long net (181.8 ps), which the fix round resizes; hold figure is the two-corner session's false AXI4-Lite misses"
top_rev1,gj_top,fix,,,,,114,,first fix round stopped in its 10th detailed-route iteration with 114 markers: leaf buffers for two partition clock pins placed at the partitions' centres and legalised beside them; their nets crossed the partitions on M6 and M7; partition clock pins now left out (0a70de9)
top_rev1,gj_top,fix,-70.0,-912.0,-150.0,0,0,11207.9,"fix round at 0a70de9 from the slew round: 40 clock delay stages, 6 leaf buffers, 15 drivers resized, 5 output repeaters, 27 hold cells; clean after 7 iterations"
top_rev1,gj_top,vt,-59.6,,-14.0,0,0,11207.9,threshold-voltage round at a082aa7: 150 swaps with 13 clock gates; worst setup s_spill_tvalid; hold -14.0 ps at SS on a head-register scan path; finished and signed off as top run 8 (SIGNOFF FAIL)
top_rev2,gj_top,fix,-29.0,-219.0,-152.0,0,0,11212.3,"fix round at 48533e9 from the slew round: 13 clock gates to SLVT, 73 clock delay stages, 7 wire repeaters, 8 cells out of the margin rows; clean after 9 iterations; hold figure is the two-corner session's false AXI4-Lite misses"
top_rev2,gj_top,vt,-2.2,,-13.9,0,0,11212.3,"threshold-voltage round: flat SS func -0.3 ps; hold -13.9 ps at SS on the head-register scan path, which the fix round repaired at FF only; not finished"
top_rev3,gj_top,fix,-38.0,-208.0,-154.0,0,0,11229.0,fix round at b731a6b from the slew round: partition pins by direction in the clock window (271 clock delay stages); 6 leaf buffers; 6 slew and 7 wire repeaters; 35 hold cells and 7 more on the first route's extracted wires; routed twice; clean after 9 and 12 iterations; hold figure is the two-corner session's false AXI4-Lite misses
top_rev3,gj_top,vt,-1.5,,7.6,0,0,11229.0,threshold-voltage round at 583fb8c: 138 swaps with 4 clock delay stages; flat SS func +3.0 ps; worst scan_out[15] in the partition-view session
top_rev3,gj_top,last,2.1,,2.9,0,0,11229.0,last ECO at 02ae0f2: six named threshold-voltage swaps (partition 3 clock gate; lite clock mux root branch and two leaves); finished and signed off as top run 10 (SIGNOFF PASS; sign-off figures)
part_rel,gj_part,global_place,-191.0,-191.0,11.5,0.0997,,3156.4,release build at 48e654d from an empty folder; as part_rev1
part_rel,gj_part,detail_place,-2.9,-2.9,11.5,,,3157.7,
part_rel,gj_part,cts,-11.0,-11.0,13.0,,,3326.4,
part_rel,gj_part,global_route,-17.0,-17.0,13.0,0,,3331.0,
part_rel,gj_part,route,0.0,0.0,11.0,0,0,3331.0,as part_rev1
part_rel,gj_part,eco,-7.0,-7.0,14.0,0,0,3355.3,hold repaired to 15 ps; 306 hold buffers
part_rel,gj_part,eco2,0.0,0.0,13.0,0,0,3357.5,23 hold buffers; sign-off run 14: hold 13.5 ps at FF after the full reroute
part_rel,gj_part,vt,0.0,0.0,14.7,0,0,3357.5,hold swaps at 4f68b00: one register to RVT; sign-off run 15 (SIGNOFF PASS; hold 14.7 ps)
top_rel,gj_top,global_place,-194.7,-22054.8,14.7,0.0971,,9373.8,release build at 48e654d; placement from the present partition views (top_rev1 was placed from earlier ones)
top_rel,gj_top,detail_place,-0.1,-0.1,14.6,,,9526.5,
top_rel,gj_top,stitch,0.0,0.0,14.6,,,9522.1,
top_rel,gj_top,cts,-27.0,-182.0,5.0,,,11055.9,
top_rel,gj_top,global_route,-28.0,-345.0,-173.0,0,,11154.6,overflow 0 (top_rev1: 27 left by the 15-iteration bound); hold figure is the two-corner session's false AXI4-Lite misses
top_rel,gj_top,route,-40.4,-390.0,-161.0,0,0,11154.6,detailed route clean after 8 iterations in 23.0 min (top_rev1: 19 iterations in 59.8 min); worst setup u_spill/u_output/g_head[1].part_data[19] to m_spill_tdata[83]
top_rel,gj_top,drv,-72.6,-3307.0,-157.0,0,0,11168.8,slew round: 152 tie cells and 77 buffers; every net routed again; clean after 7 iterations in 26.3 min; worst setup s_spill_tvalid to u_ingress/u_tuple_port/ready
top_rel,gj_top,fix,-61.0,-1583.0,-157.0,0,0,11195.9,fix round at fda44d3: 62 clock gates to SLVT; 247 clock delay stages; 8 leaf buffers; 10 drivers resized and 1 repeater for slew; 1 output and 7 wire repeaters; 24 plus 14 hold cells; 9 cells out of the margin rows; both full routes clean (5 and 2 iterations after the first)
top_rel,gj_top,vt,2.6,,9.6,0,0,11195.9,threshold-voltage round: 138 swaps (37 setup; 18 from flat timing; 83 hold in shift); single-corner SS func session +2.6 ps; flat SS func -4.5 ps (top spill head register into u_part3 in_ pins)
top_rel,gj_top,last,,,,0,0,11195.9,last ECO: the six named swaps matched their masters and were made; scan_out[15] setup at SS 11.1 ps before and 43.6 ps after
top_rel,gj_top,final,2.1,,2.5,0,0,10916.0,top run 11 at fda44d3: signoff run --release SIGNOFF PASS (30 passed; sign-off figures); flat timing -8.8 ps at SS
top_rel,gj_top,fix,-61.0,-2176.0,-156.0,0,0,11247.9,fix round at cb19d14: the edits of fda44d3 and 121 output repeaters with 116 port buffers made BUFx12f (every output more than 100 um from its buffer); 24 plus 16 hold cells; both full routes clean
top_rel,gj_top,vt,-1.2,,10.0,0,0,11247.9,threshold-voltage round at cb19d14: 116 swaps (32 setup; 1 from flat timing; 83 hold in shift); single-corner SS func session -1.2 ps (s_spill_tvalid to u_ingress/u_tuple_port/ready); flat SS func +6.2 ps
top_rel,gj_top,final,-0.9,,3.0,0,0,,top run 12 at cb19d14 with the six named swaps: slack check fails (setup -0.9 ps at SS on s_spill_tvalid to ready); run stopped; flat timing -0.6 ps at SS in func_off and +11.6 ps in func
top_rel,gj_top,last,7.6,,,0,0,,last ECO at ddb620e: 13 named swaps (seven new: five spill-input registers to SLVT and two clock delay stages to RVT); worst setup in the stage +7.6 ps
top_rel,gj_top,final,8.4,,3.0,0,0,10968.0,top run 13 at ddb620e: signoff run --release SIGNOFF PASS (30 passed); flat timing passes (+8.3 ps at SS; hold +3.0 ps at FF); release 1.0
part_rel2,gj_part,route,0.0,0.0,11.0,0,0,3331.0,"rebuild from an empty folder at c670d37 on another machine; every stage as part_rel"
part_rel2,gj_part,vt,0.0,0.0,14.7,0,0,3357.5,"partition runs 16 and 17 at the full-rate power window: SIGNOFF PASS; 36.8 mW; static drop 0.19% VDD, 0.21% VSS"
top_rel2,gj_top,global_place,-202.9,-20805.9,14.8,0.0982,,9384.3,"mended RTL (5d2dc80) from synthesis at e0fbf15"
top_rel2,gj_top,detail_place,-5.7,-8.8,14.6,,,9530.2,
top_rel2,gj_top,stitch,-77.8,-6091.0,14.6,,,9525.6,"a queue head of g_out[1] also drives a long scan hop"
top_rel2,gj_top,cts,-61.0,-765.0,3.0,,,11040.2,"worst m_spill_tready to the spill output's head clock gates"
top_rel2,gj_top,global_route,-48.0,-721.0,-174.0,0,,11138.2,"overflow 0; hold figure is the two-corner session's false AXI4-Lite miss"
top_rel2,gj_top,route,-65.0,-952.0,-166.0,0,0,11138.2,"worst spill outputs on long wires"
top_rel2,gj_top,drv,-53.0,-431.0,-163.0,0,0,11151.2,
top_rel2,gj_top,fix,-50.0,-588.0,-163.0,0,0,11237.7,"16 clock gates to SLVT; 6 wire repeaters; 34 hold cells"
top_rel2,gj_top,vt,-1.0,,-4.8,0,0,11237.7,"229 setup and 162 shift hold swaps; flat timing -1.0 ps setup (SS func_off) and -4.8 ps hold (FF shift)"
top_rel2,gj_top,last,1.2,,1.5,0,0,11237.7,"last ECO at c3f70e0: eight named swaps; flat +1.1 ps setup, hold +1.5 ps (SS) and +1.7 ps (FF); scan_out[15] +33.1 ps"
top_rel2,gj_top,final,1.1,,1.5,0,0,10957.0,"top run 14 at c3f70e0: signoff run --record SIGNOFF PASS (29 passed); 207.8 mW at the full-rate window; static drop VDD 1.91%; flat timing passes; check-skew-top fails at SS (56.4 ps)"
part_rel2,gj_part,final,20.9,,14.7,0,0,3298.4,"partition run 18: signoff run --release SIGNOFF PASS (29 passed); 36.8 mW; static drop 0.19% VDD, 0.21% VSS; release 1.1"
top_rel2,gj_top,last,2.7,,1.5,0,0,11237.7,"last ECO at 9c93f91: 17 named swaps (nine added); flat +2.7 ps setup (SS func_off), hold +1.5 ps (SS) and +1.7 ps (FF); check-skew-top 32.9 ps at SS"
top_rel2,gj_top,final,2.4,,1.5,0,0,10957.0,"top run 15 at 9c93f91: signoff run --release SIGNOFF PASS (30 passed); 207.8 mW; static drop VDD 1.91%, VSS 1.60%, VDDGJ 1.49%; every own check passes; release 1.1"
