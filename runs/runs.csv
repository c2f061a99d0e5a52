run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,notes
tile-01,before 91c17f2,pv_tile,synth,,,,,,10724.2,"first full-size synthesis: 67113 cells, 16079 flops, 2709 clock gates; met by the synthesis estimate; area includes both register files (561.8 um2)"
tile-02,before 91c17f2,pv_tile,place,20.1,0.0,-11.1,,,11726.2,"floorplan from tile-01 at 68% target; 16 scan chains stitched; early sign-off PARTIAL; utilization 66.9%, growth factor then lowered to 1.02"
tile-03,before 91c17f2,pv_tile,route,10.3,0.0,7.4,0,531,12500.1,register files turned R270 so that pins face north; all but 2 router violations at their M4 pins; orientation dropped
tile-04,before 91c17f2,pv_tile,route,10.6,0.0,7.2,0,10,12520.1,"register files upright (MY west, R0 east), pins facing the middle; 10 violations at three pins beside the files' VSS stripes"
tile-05,before 91c17f2,pv_tile,route,8.7,0.0,6.9,0,0,12360.9,"files 0.54 um up, pins centred on M4 tracks with their inner end on a track; route clean; sign-off slack +14.3 ps setup SS, +6.8 ps hold FF"
tile-06,91c17f2,pv_tile,route,16.8,0.0,6.0,0,0,12437.7,"buffers on every port, growth factor 1.02: placed utilization 68.2%; sign-off slack, electrical, clocks, placement, macros, grid, routing, power and ir pass; 34.9 mW, IR drop 0.33%"
tile-07,before f1a2898,pv_tile,signoff,16.8,0.0,6.0,0,0,12437.7,"layout of tile-06 with fault reports at every stage; flow gate PASS; final netlist proved equal to the RTL in 22 s; first whole sign-off FAIL on mutants (80%), gatesim and record (no row yet); gatesim passed 22 of 22 once the bench's reset flags had start values; the 25 other judged checks pass"
tile-08,3fcf828,pv_tile,signoff,13.6,0.0,5.1,0,0,12221.7,"scan swap joins every inferred clock gate's test enable to scan_en; flow gate PASS (+10.6 ps, +5.2 ps); proved equal to the RTL in 23 s; logic, timing, layout, decks and gatesim pass on sign-off (routing rerun alone after its first run was killed for memory)"
top-01,0753668,pv_engine,place,-169.9,-17800.0,-3.3,,,10463.0,"first top placement: die 991.7 x 186.3 um, 5.4 um north band; rst_n pin into the link counters, feeder operands and cross-die band enables; clock-gating share 81.7%; global route failed with M6 at 109% from 3,214 nets between ring, cfg and feeder"
top-02,8f9bf1e,pv_engine,place,31.4,0.0,-6.4,,,10384.0,"RTL of f7253c4 (local band enables, registered feeder operands, ring clock gates, narrow read ports) and the revised floorplan: die 996.0 x 237.6 um, memories upright in two groups; utilization 59.9%, channels 4.3 to 8.6 um, SLVT 3.5%, clock-gating share 98.4%; clock tree and routing not judged"
top-03,before f7253c4,pv_engine,cts,-9.7,-9.7,6.9,40035,,11813.6,"upright memories in two groups, bands full width only in strips beside the tiles with blocked corners, 8.64 um centre channel with a south clock trunk, memories kept on the tree; utilization 62.0%, placed +29.2 ps; global route stopped with M6 21,108 tracks over beside the west memories"
top-04,before f7253c4,pv_engine,groute,-169.3,-2685.4,5.0,4373,,12001.8,"4-row strips, 4.32 um channel under each memory group, north centre at least 10.8 um; overflow 4,373 tracks at the west memories; repair after global route went from -82.1 to -169.3 ps through detours"
top-05,after f7253c4,pv_engine,groute,-3.8,-3.8,6.9,120,,12084.4,"15 floorplan variants on the netlist of f7253c4 (row for a south centre of 64 um): the taller centre took the overflow from thousands of tracks to hundreds; a ring block failed on its one-cycle read path; row windows in the centre channel; growth 1.10 (62.0%) overflowed 2,056"
top-06,400573e,pv_engine,route,-4.3,-8.6,6.6,10,0,12157.3,"variant m of top-05 with M8 and M9 straps 1.0 um apart: die 996.0 x 239.8 um, utilization 59.8%, channels 4.31 to 8.63 um; placed +0.6 ps, clock tree -21.8/+6.0 ps, global route +10.6/+4.7 ps, 10 tracks over the reserve and no edge short; hold repaired on extracted wires; router violations 0; IR drop 1.39%"
top-07,41001b5,pv_engine,final,5.8,0.0,7.6,1104,0,12589.0,"fill with every Vt, setup repair with margins and on extracted wires, request register enabled from ready, fs_tready masked by a register of rst_n, top synthesized at high effort; GDS written; flow gate PASS; equivalence 15 s; 144 chains shift; utilization 60.7%; overflow 1104 tracks at the north centre before a clean detailed route"
tile-09,62dd9a2,pv_tile,signoff,13.6,0.0,5.1,0,0,12149.1,"layout of tile-08 with the edge-of-range bench cases: whole sign-off SIGNOFF PASS (27 passed), mutants 27 of 30 and 18 of 20, power 33.9 mW, figures recorded in runs/signoff.csv"
top-08,f3abd9a,pv_engine,signoff,13.0,0.0,2.2,75,0,12161.0,"clock gates split between the bands, scan enable tree and port buffers repaired on extracted wires and held, last setup repair with wires 12% slower; flow +22.9/+6.0 ps; whole sign-off at 423cd34 fails only clocks (port skew 55.0 ps at 3 registers, clock slew 84.8 ps at 9 pins) and electrical (slew 249.6 ps at 10 pins); IR 1.29%; power 427.3 mW full load, two inputs 28.8%, idle standard cells 4.5%; flat timing +10.6/+5.2 ps"
top-09,6441be7,pv_engine,groute,-9.8,-26.9,6.1,7157,,11971.0,"the goal's outline (996.0 x 186.0 um) with the frame memories quarter-turned along the south edge: a routing trial found no access point on any memory pin; the top overflowed global routing by 7,157 tracks with 1.96 million um of wire against 1.06 million in top-08 (clock-tree figures); a second variant with a 200 um centre and link pins 0.768 um apart was stopped in global routing"
top-10,6441be7,pv_engine,route,-146.3,,9.0,560,,12431.5,"upright memories in a full-width south band of their own height (996.0 x 216.0 um, 215,132 um2): one south leaf -4.5 ps at global route; a south H-tree of four leaves met the clock tree at +30.8 ps but missed -146.3 ps after routing (configuration unit spread over 275 um); soft blockages holding the south logic together overflowed by 3,017 tracks and were stopped"
top-11,6441be7,pv_engine,route,-54.0,,4.7,60,,,"top-08's outline with a south H-tree of eight leaves and sign-off's extraction in the post-route repair: clock tree +20.8 ps, global route -99.0 ps (reset to tile 7, Norton adders), route -54.0 ps"
top-12,6441be7,pv_engine,final,-18.2,-18.2,6.2,75,,,"top-08's layout to the global route, then the post-route repair on sign-off's extraction without the blanket wire slow-down (with and without a repair that trades more area): one path left, pair 1's operating-point band register to tile 2 (-18.2 ps), through 15 buffers from the north band where the placer had put the register"
top-13,6441be7,pv_engine,groute,-607.2,,-134.7,,,,"band registers held in the strip beside their tile pair by placement regions: the placer did not keep them there and spread the result band's pair 3 over 400 um (placed -607.2 ps to tile 7); stopped at global route"
top-14,6441be7,pv_engine,groute,-447.5,,,,,,"band registers moved into the strip beside their tile pair after the timed global placement: the op band's pair 0 then reached tile 0 through 30 buffers (-447.5 ps at global route); stopped"
top-15,4a4602c,pv_engine,final,25.3,0.0,5.5,,0,,"top-12 with the repair on global routes keeping 25 ps instead of 10: global route +28.0 ps, route +25.3/+5.5 ps on sign-off's extraction; the flow still finds slew misses on the nets across the tile row"
top-16,4a4602c,pv_engine,final,7.0,0.0,7.9,,0,12343.1,"top-15 with soft blockages over the centre channel's windows, kept for repeaters: route +7.0/+7.9 ps with no slew miss; sign-off slack, clocks and electrical pass (setup +6.8 ps, hold +7.9 ps)"
tile-10,a885e6a,pv_tile,signoff,13.6,0.0,5.1,,0,12149.1,"release build from a clean checkout, layout of tile-08 rebuilt byte for byte: whole sign-off SIGNOFF PASS (28 passed), IR 0.35%, power 33.9 mW, mutants 27 of 30 and 19 of 20; equivalence 17 s, 16 chains shift"
top-17,a885e6a,pv_engine,signoff,6.8,0.0,7.9,,0,12272.3,"release build from a clean checkout, layout of top-16 with supply pins on M8 and M9: whole sign-off SIGNOFF OPEN, only the die area goal open (238,796 um2); clocks, electrical, IR 1.29%, DRC, LVS, gatesim and mutants (27 of 30, 14 of 20) pass; flat timing +7.0/+2.8 ps; 144 chains shift; hand-off check 15 of 15"
tile-11,37a54bd,pv_tile,final,13.3,0.0,5.5,,0,12347.8,"tile at 1.80 times as tall as wide, 102.1 x 182.0 um (18,583 um2); register files 1.0 um clear of the M5 straps after a first route left 583 violations at the operating-point file's pins; abstract with M6 open"
top-18a,b1c507c,pv_engine,groute,-126.4,,-48.3,1921,,12084.1,"attempt A: hub with the tile of release 1.0, 1,114.6 x 161.5 um (179,957 um2, 6.9:1); link pins past the hub overflowed the north strip, far band registers left beside the hub"
top-18b,b1c507c,pv_engine,groute,-500.3,,-30.6,210,,12227.7,"attempt A with band registers placed beside their pairs and link pins 0.192 um apart: band stage gates serving all pairs clocked the far registers 473 ps late"
top-18c,f0f2a37,pv_engine,groute,-17.1,,6.9,344,,12811.9,"attempt A with the clock of top-19f; not routed in detail, 6.9:1 against about 5:1"
top-19a,b1c507c,pv_engine,groute,-209.8,,-195.4,3138,,11624.8,"attempt B: hub with the taller tile, 955.2 x 188.5 um (180,008 um2, 5.07:1), placer's own layout"
top-19b,b1c507c,pv_engine,groute,-21.6,,-20.4,80,,11981.5,"attempt B with band registers beside their pairs and link pins 0.192 um apart"
top-19c,b1c507c,pv_engine,final,-61.8,-824.4,-4.5,13,21976,12181.6,"clock split at the hub's middle, a leaf for the hub (300 ps between its gated branches), gate twins by region, link pins in two halves; V6 cut spacing faults over the tiles"
top-19d,b1c507c,pv_engine,final,-6.3,-13.4,5.0,,21976,12522.8,"hub registers on the nearest leaves, no twins of RTL gates: global route +1.3 ps; the core's M6 straps crossed the tiles and got a second via at each crossing"
top-19e,b1c507c,pv_engine,route,-384.6,-6301.8,-16.6,,258,12541.3,"d without the tiles' power grid: core M6 straps over the tiles uncut, stopped"
top-19f,f0f2a37,pv_engine,final,23.4,0.0,8.8,104,0,12128.2,"d with M6 obstructed over the tiles while the grid is built: the release layout; floorplan check 60.5%, 0 of 208 misses"
top-19g,f0f2a37,pv_engine,final,-138.6,-879.5,-80.2,,56,,"f with a 35 ps port margin in the last repair for flat timing: dropped"
tile-11s,28819ba,pv_tile,signoff,16.5,0.0,5.3,,0,12272,"release 1.1 tile sign-off with --record: SIGNOFF PASS (28 passed), IR 0.25%, power 34.6 mW, mutants 27 of 30 and 19 of 20; an earlier run failed only its record comparison"
top-20,28819ba,pv_engine,signoff,29.9,0.0,8.8,,0,12001,"release 1.1 top sign-off of top-19f with --record: SIGNOFF FAIL, clocks open on one scan chain end's port skew (150.5 ps), levels failed on the tile's earlier report; IR 1.10%, DRC, LVS, gatesim and mutants (27 of 30, 14 of 20) pass; flat timing -1.0/-4.0 ps at clk ports"
top-21a,a81870d,pv_engine,groute,-52.1,-259.1,-31.2,150,,11776.6,"chain ends chosen at the first stitch (variant, not committed): timed placement moved, Norton sum's hold registers spilled into the north strip; detailed route stopped after nine passes"
top-21b,a81870d,pv_engine,groute,-138.1,-474.2,-66.9,,,11522.4,"a with a delay buffer at every leaf (variant, not committed): result bands' hold from the tiles -136 ps, hold repair took setup; stopped"
top-21c,a81870d,pv_engine,groute,-238.0,-13545.9,4.0,,,11936.9,"chain ends moved after the timed placement, delay at every leaf (variant, not committed): setup repair taken back for hold; stopped"
top-21d,e52cf10,pv_engine,final,16.8,0.0,5.9,60,0,12233.1,"chain ends moved after the timed placement, delay only at the four leaves that serve the hub: flat timing passes (ports +15.0 setup, +8.6 hold); sign-off clocks found 3 of 684 port registers late, 54.8 ps"
top-21e,58f1615,pv_engine,final,16.8,0.0,5.8,60,0,12232.9,"d with the port register ECO in the route stage: four link registers' gates moved up one buffer, farthest port register 31.6 ps from the mean at SS; the release 1.2 layout"
tile-11r,f8e594c,pv_tile,signoff,16.5,0.0,5.3,,0,12272,"release 1.2 tile sign-off with --release: SIGNOFF PASS (29 passed), gatesim 22 of 22 with patience 2; a first --release run had failed gatesim on a 20-minute time-out under load"
top-22,f8e594c,pv_engine,signoff,21.5,0.0,5.8,,0,12106,"release 1.2 top sign-off of top-21e with --release: every check that ended passed, clocks included; started while the tile's report was written, so power counted no tiles; stopped before drc, mutants, levels and record ended, no verdict"
tile-12,c8bd0db,pv_tile,signoff,16.5,0.0,5.3,,0,12272,"make signoff from a clean checkout with an empty build: tile-11 built again byte for byte; SIGNOFF PASS with --release (29 passed), gatesim 11206 s"
top-23,c8bd0db,pv_engine,signoff,21.5,0.0,5.8,,0,12106,"make signoff from a clean checkout after tile-12's PASS: top-21e built again byte for byte; SIGNOFF PASS with --release (30 passed), drc 7781 s, levels and record passed; the top's mutant survivors printed by site, two without a kept proof or test"
eco1-01,3cea5f0,pv_engine,eco,17.4,0.0,5.8,,0,12236.4,"release 1.4 ECO on top-21e: step_late, 31 cells added in free sites (4 scan flops, 26 gates, 1 hold buffer), no released cell moved or removed, 76 nets rerouted; flow extraction figures, cell area by the flow's count"
eco1-02,dc8d55e,pv_engine_eco1,signoff,21.8,0.0,5.8,,0,12109,"release 1.4 ECO sign-off of eco1-01 with --release: SIGNOFF PASS (31 passed), frozen 0 changes, cells_added 31, nets_rerouted 76, drc 9592 s, levels read tile-12, record from a --record run of the same layout"
eco1-drc11,c991c1d,pv_engine_eco1,drc,,,,,0,,"drc alone with --seed 11 on the ECO's GDS of eco1-02 (byte for byte that of eco1-03): 0 judged markers, 370043 stock markers in 16 rules not judged, 365 windows, 143 not seen by eco1-02, 10871 s at 3 cores"
eco1-drc12,c991c1d,pv_engine_eco1,drc,,,,,0,,"drc alone with --seed 12 on the same GDS: 0 judged markers, 370337 stock markers in 15 rules not judged, 365 windows, 95 seen by neither earlier run; union of the three runs 603 of 1824 windows"
tile-13,04da75e,pv_tile,signoff,16.5,0.0,5.3,,0,12272,"release 1.4 clean run eco1-03: the tile built again byte for byte (GDS without header dates); SIGNOFF PASS with --release (29 passed), gatesim 11885 s, mutants 12011 s; its make stamp was deleted as an intermediate file, so the resumed make signoff judges it again"
tile-14,651f854,pv_tile,route,19.9,0.0,6.6,,0,15274.6,"solver ceiling trial (start ceiling in the lane, bounds in the string unit): synthesis 82897 cells, 19854 flops; die 112.8 x 201.2 um (22680 um2 against the goal of 18600); 16 scan chains of 1241 flops; placed utilization 67.8%; SLVT 16.8% of the routed tile; taken out again in cc2bc4d (runs/tile-14-solver-ceiling-trial.rst)"
top-24,17369c2,pv_engine,route,12.7,0.0,4.7,,0,11846.3,"top on the tiles of tile-14 with step_late and the handshake repairs: die 1028.2 x 207.6 um (213477 um2 against 186100); mutant check on this RTL 25 of 30 (83.3%); flow figures, not signed off"
tile-15,cc2bc4d,pv_tile,route,13.3,0.0,5.5,,0,12347.8,"release 1.3's tile built again from the same RTL (solver mend taken out): die 102.1 x 182.0 um, 0 of 35 floorplan misses; SLVT 9.5% placed, 12.8% of the routed tile's 76484 cells; clock-gating share 99.9%"
top-25,cc2bc4d,pv_engine,route,22.5,0.0,8.1,,0,11963.7,"top laid out again from the RTL with step_late and the handshake repairs on tile-15: die 954.4 x 188.5 um, 0 of 208 floorplan misses; SLVT 4.5% placed, 8.4% of the routed top's 76188 cells; clock-gating share 98.4% of 15050 flops; bench, coverage and mutants (27 of 30, 14 of 20) pass; scan shift 144 chains, reset_x 6 runs and the hand-off read-back 16 of 16 pass; flat timing fails hold at FF by 13.7 ps on 9 paths to ports (top registers 600.4 ps against 622.4 ps for all at SS); not signed off"
tile-16a,626f5ae,pv_tile,route,-169.2,-53230.9,1.6,,0,,"first layout of the mended tile (start ceiling with the shunt's bound, bounds, nudge), placed at 71%: die 103.7 x 185.0 um; the ceiling's s2_shunt stage (Gsh read by tag, table, 18 x 13 multiply, shift) 169 ps short, and the repair stalled there with 1013 ends short"
tile-16,f6896f5,pv_tile,route,13.6,0.0,6.6,,0,13563.8,"mended tile with Gsh's and b's tables registered a stage earlier: 75921 cells and 16732 flops in synthesis, die 104.8 x 186.8 um (19573 um2 against 18600), utilization 70.4%, chains of 1045 and 1046 flops, 0 of 35 floorplan misses; SLVT 19.9% placed, 18.1% of 85236 final cells; flow figures"
top-26,f6896f5,pv_engine,route,21.6,0.0,7.0,,0,12239.0,"top on tile-16 with the balance's last stage sized (BUFx2, lag 5.0 ps estimated, 18.3 ps routed): die 971.7 x 193.3 um (187844 um2 against 186100), utilization 60.1%, 0 of 208 floorplan misses; SLVT 4.5% placed, 12.7% of 74907 final cells; clock-gating 98.4% of 15050 flops; bench 16 of 16 at latency 580; scan shift 144 chains, reset_x 6 runs, hand-off 16 of 16, flat timing passes (hold +5.0 ps at FF); sign-off with --record, stopped before drc ended: slack failed hold at FF by 11.5 ps on 28 ends (lk_in_data to u_link.step_vin), clocks failed port skew at 49.3 ps (u_link.step_vin[28]), and bench, equiv, rtl, lvs, power, ir, routing, coverage, gatesim and mutants passed"
top-27,cea71bc,pv_engine,route,18.0,0.0,7.0,,0,12298.7,"top-26 with the route ECO keeping 20 ps of hold in hand on the core clock's inputs and moving late port registers up to two buffers: die 971.7 x 193.3 um; sign-off in parts (a whole --record run killed by the out-of-memory killer after 14 checks had passed, the rest with --only): slack, clocks, lvs, routing, rtl, sdc, constrained, exceptions, power, ir, gatesim and mutants (27 of 30, 14 of 20) passed, levels open on the tile, goals and record not run; flat timing passes (setup +13.6 ps at SS, hold +4.7 ps at FF)"
tile-17a,9dd92e0 and eafa7fa,pv_tile,route,-2.8,-41.6,6.5,,0,,"first layouts of the second mend (bounds kept across steps, no ceiling in fresh iteration 0), placed at the specification's 68%: die 106.8 x 190.4 um; at 9dd92e0 the 16 scan chains held 1053 flops, over the check's 1050 (one Vin per string); at eafa7fa (one Vin per tile) 1048, and setup 2.8 ps short in the ceiling's shunt stage with the launch clock 60 ps after the capture"
tile-17,9a6fb65,pv_tile,route,7.6,0.0,9.2,,0,13562.4,"second mend with the ceiling widened by 1 A on fresh steps and one Vin of the last step per tile: 75589 cells and 16768 flops in synthesis, die 106.8 x 190.6 um (20360 um2 against 20400), utilization 67.7%, chains of 1048 flops, 0 of 35 floorplan misses; setup repaired again on the extracted wires in the route stage; SLVT 19.5% placed, 20.3% of 85721 final cells; clock-gating 99.9%; flow figures"
top-28a,9a6fb65,pv_engine,route,4.5,0.0,7.5,,0,12368.4,"first top on tile-17: die 987.0 x 197.1 um (194540 um2 against 194800), utilization 60.6%, 0 of 208 floorplan misses; worst setup rst_n to lk_in_ready (+4.5 ps); SLVT 3.9% placed, 14.0% of 77219 final cells; clock-gating 98.4% of 15050 flops; flat timing failed (setup -5.9 ps rst_n to lk_in_ready, hold -17.1 ps at FF to five of the top's scan outputs), and the route ECO had repaired on the global routes' estimate"
top-28,35f89b2,pv_engine,route,19.9,0.0,7.5,,0,12374.4,"top-28a with the route ECO repairing on the extracted wires, rst_n out of the input hold margin and 40 ps of hold on the top's own scan outputs: die 987.0 x 197.1 um (194540 um2 against 194800), utilization 60.6%, 0 of 208 floorplan misses; SLVT 14.0% of 77302 final cells; flat timing passes (+7.6 ps setup inside a tile, +19.9 ps on the top's paths, +2.8 ps hold at FF); flow figures"
tile-18,a382275,pv_tile,route,11.3,0.0,8.6,,0,13912.4,"third mend (no low bound in fresh iteration 0 or from a start at the ceiling): 75302 cells and 16768 flops in synthesis, die 106.65 x 190.08 um (20272 um2 against 20400), utilization 68.0%, 0 of 35 floorplan misses; SLVT 18.8% placed; clock-gating 99.9%; equivalence 31 s; flow figures"
top-29,c2932be,pv_engine,route,-100.9,-528.0,1.6,,0,12357.9,"first top on tile-18: die 986.04 x 196.56 um (193816 um2 against 194800), hub 113.40 um; setup missed on three link inputs (lk_in_data[162] to [164]) whose registers stand 127 um east of the pins and clock 50 ps early at SS and 97 ps late at FF against the port reference; 23 endpoints fail"
top-29b,c2932be with a changed route ECO,pv_engine,route,-81.8,-573.1,-3.2,,0,12367.2,"top-29 with the moved clock nets routed and extracted again before the route ECO's repairs: the setup repair already saw -136 ps on the same link input, so the estimate was not the cause; taken out"
top-29c,c2932be with the link registers placed,pv_engine,route,-171.4,-2160.7,5.2,,0,12243.2,"top-29 with the link's 192 input registers placed in the north strip over their pins after the scan swap: worse (60 link inputs and the hop into tile 3 fail), since the strip's leaves clock them earlier still at SS; taken out; the band registers' strip placement is undone by the scan swap"
