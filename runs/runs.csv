run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,utilization_pct,note
first_placement,2026-12-22,0ab0cd1,scp_lane,3_place,2.8,0.0,-8.7,,,2889.0,20498,53.8,hold unrepaired; worst path from chain_ready
first_placement,2026-12-22,0ab0cd1,scp_pairing,3_place,43.7,0.0,0.3,,,3832.0,25957,51.9,4 comparators
first_placement,2026-12-22,0ab0cd1,scp_top,3_place,82.5,0.0,-0.1,,,1600.9,9722,,own logic; partitions as placed-stage views
first_full_pass,2026-12-23,6c7f525,scp_lane,6_final,12.1,0.0,10.4,0,0,,,55.8,routed hold repair; lvs misses 2 M2 jogs in the GDS
first_full_pass,2026-12-23,6c7f525,scp_pairing,6_final,-0.6,,5.2,0,0,,,53.6,first route; before the routed hold repair and the group-base reset
first_full_pass,2026-12-23,0d673ed,scp_top,4_cts,42.0,0.0,10.0,,,1739.6,10882,,H-tree; tap spread 14.1 ps SS 5.5 ps FF
frozen_rebuild,2026-12-23,997c77f,scp_lane,6_final,17.1,0.0,9.6,0,0,3184.2,,,routed again from global route; no routed repair round; sign-off routing and lvs pass
frozen_rebuild,2026-12-23,997c77f,scp_pairing,6_final,37.9,0.0,12.4,0,0,,,,frozen RTL; width held at 63.936 um and pins held; no routed repair round
frozen_rebuild,2026-12-23,997c77f,scp_top,6_final,36.6,0.0,-134.8,,0,1731.4,,,routed to GDS; hold at FF from sign-off; detailed route 3 h 56 min at 6 threads
top_eco,2026-12-23,934cdbf,scp_top,eco_clock,18.5,0.0,-63.5,,0,,,,sub-tree upper nets routed again on M4 to M7; both corners in one session; center sub-tree 310.7 to 398.5 ps at SS
top_eco,2026-12-23,934cdbf,scp_top,eco_repair,,,,,,,,,stopped in detailed routing on DRT-1231 (pin without access point); retry stopped on a cell not found
top_eco,2026-12-23,934cdbf,scp_top,eco_repair_interim,-327.4,-6281.0,-0.2,,0,1782.9,11279,,earlier script without the clock stage and dont-use list; sign-off subset; hold met but setup missed through HB1xp67 wire buffers; not handed over
top_clock_route,2026-12-24,3163d70,scp_lane,6_final,8.8,0.0,10.4,0,0,3207.0,,,rebuilt from a clean checkout at 4 threads; full sign-off SIGNOFF PASS (setup +10.6 ps; hold +10.4 ps)
top_clock_route,2026-12-24,3163d70,scp_pairing,6_final,37.9,0.0,12.4,0,0,,,,rebuilt from a clean checkout at 5 threads; the same figures as frozen_rebuild
top_clock_route,2026-12-24,3163d70,scp_top,5_1_grt,-37.6,-37.6,16.5,13756,,,,,H-tree routed first; estimate after 1668 hold buffers at global route; scripts of this attempt not committed
top_clock_route,2026-12-24,3163d70,scp_top,5_2_route,,,,,1137,,,,first attempt stopped after 9 iterations of detailed routing; not converging
top_clock_route,2026-12-24,3691868,scp_top,5_0_clock,,,,,0,,,,whole clock routed first and extracted alone; taps 120.3 to 125.7 ps and top registers 264.2 to 296.7 ps at SS against 284.6 ps
top_clock_route,2026-12-24,3691868,scp_top,5_1_grt,48.3,0.0,-14.0,13330,,,,,global route of the rest after the routed clock; slew repaired; hold left to the ECO stage; the estimate of the routed clock is too fast
top_clock_route,2026-12-24,3691868,scp_top,5_2_route,,,,,61,,,,detailed route at 12 threads: 85 violations after 12 iterations in 1 h 10 min; 65 after the 13th and 61 after the 14th (55 and 36 min on one thread); stopped as not converging
top_global_route,2026-12-24,3691868,scp_top,5_1_grt,,,,13165,,,,,probe from the tree without the clock routed first; 10 congestion rounds; the routed clock does not cause the overflow
top_global_route,2026-12-24,uncommitted,scp_top,5_1_grt,,,,11483,,,,,probe with the hit buffer held in the west channel by a region; 30 rounds; dropped
top_global_route,2026-12-24,1b52a12,scp_top,5_1_grt,-105.0,-610.1,-13.9,0,,,,,30 congestion rounds; wire length 358098 um against 259833 um; hold left to the ECO stage
top_global_route,2026-12-24,1b52a12,scp_top,6_final,-149.5,-497.5,-3.1,,0,,,,detailed route clean in 13 min at 12 threads; flow report one corner a session; hold +23.6 ps SS and -3.1 ps FF; tap spread 11.3 ps SS and 12.5 ps FF; register skew across the levels 69.8 ps SS
top_global_route,2026-12-24,1b52a12,scp_top,eco_repair,-148.0,-642.1,-5.9,,0,,,,ECO stage on the routed top; sign-off setup -148.0 ps on 23 endpoints and hold -5.9 ps at FF; 5 slew misses; flat timing setup -424.3 ps on a chain bus and hold -21.2 ps
top_transition,2026-12-24,943cb6a,scp_top,5_1_grt,-325.1,-18761.3,-29.1,0,,,,,150 ps transition limit on the design; 3466 repeaters on 1169 nets legalized up to 108 um into the channels; 502937 um of wire
top_transition,2026-12-24,943cb6a,scp_top,5_2_route,,,,,29306,,,,detailed route at 10 threads: 53950 34906 29808 29306 violations in four iterations and 70 min; stopped as not converging
top_transition,2026-12-24,8ce4fe5,scp_top,eco_repair,-277.2,-16930.3,-6.8,,0,,,,ECO stage with the 150 ps limit on the routed top of 1b52a12; 2510 repeaters; 1560 pins over 320 ps at sign-off; flat setup -290.5 ps
top_transition,2026-12-24,a217257,scp_top,eco_repair,-110.7,-364.7,-0.9,,0,,,,ECO stage without the limit on the routed top of 1b52a12 with setup repair; 505 cells new or resized; 1050 pins over 320 ps; one net left open (_06734_)
top_transition,2026-12-24,d4f5905,scp_top,eco_repair,-110.7,-364.7,-0.9,,0,,,,same ECO stage with open nets routed again; _06734_ routed; sign-off lvs: 2 M2 shapes missing from the GDS; flat setup -423.2 ps and hold -15.2 ps
top_power_grid,2026-12-25,8ce4fe5,scp_top,3_place,,,,,,,,,static drop probe on the placed top: 13.08% on VDD with 4-row stacks and the 1.2/1.6 um mesh; 7.26% with the 2.0 um mesh of 6be79c0
top_rebuild,2026-12-25,a558711,scp_top,5_1_grt,-93.7,-477.1,-8.8,0,,,,,new grid; 144 repeaters; 336929 um of wire against 358098
top_rebuild,2026-12-25,a558711,scp_top,5_2_route,-25.4,-25.4,-6.4,,0,,,,detailed route 37.6 min at 10 threads: 11533 1430 971 159 51 18 16 16 0
top_rebuild,2026-12-25,a558711,scp_top,eco_repair,-1.7,-3.3,-14.3,,,1787.9,11237,,full sign-off run: 22 pass; routing and drc fail on patch wires lost to the open-net check's extraction; ir 7.08%; flat setup -134.8 ps
top_rebuild,2026-12-25,af988ad,scp_lane,6_final,16.1,0.0,13.8,0,0,,,,trial branch: hit pins west and chain pins east on the lane edge; SIGNOFF PASS (27 checks)
top_rebuild,2026-12-25,af988ad,scp_top,eco_repair,-77.3,-228.3,5.5,,,,,,trial branch: top on the grouped lane pins at 6 threads; routed -206.5 ps; not taken
top_rebuild,2026-12-25,cc44bd2,scp_top,eco_repair,16.0,0.0,-23.0,,0,,,,ECO stage of cc44bd2 on the route of a558711 (4 threads): sign-off subset passes setup and routing; 12 clock pins at 77 ps; flat setup -138.8 ps; register skew 145.9 ps; handed off
top_layer_assignment,2026-12-25,a558711,scp_top,global_route,-44.2,-113.7,-8.8,0,,,,,probe: resistance-aware layer assignment of 30% critical nets before repair (stock -231.3 ps); 1390 pins over 320 ps against 1571
top_layer_assignment,2026-12-25,a558711,scp_top,detailed_route,34.1,0.0,-11.8,0,4950,,,,trial: the option and the 320 ps limit at global route (1460 wire buffers); detailed route stopped after five iterations; not taken
top_layer_assignment,2026-12-25,a558711,scp_top,detailed_route,35.3,0.0,-11.8,0,96,,,,trial: the option alone at global route; detailed route stalled in its fifth iteration at 8 and 10 threads and with another seed; not taken
top_layer_assignment,2026-12-25,eadc235,scp_top,eco_repair,19.0,0.0,3.5,,0,1848.5,11827,,"ECO stage of eadc235 on the route of a558711: setup and hold pass in sign-off; clock slew passes; 236 pins over 320 ps; flat setup +19.0 ps and hold +2.3 ps; register skew 64.4 ps; full run SIGNOFF OPEN (26 pass; electrical, ir, levels open); handed off"
top_layer_assignment,2026-12-25,4798eec,scp_top,eco_repair,-203.9,-978.8,-7.5,,0,,,,trial outside the flow: the resistance-aware global route detailed-routed in two calls ended after iteration 4 (126 violations) and the ECO stage's first round (8 threads); setup lost on lane status to s_axi_rdata with stacked hold buffers; not taken
top_eco_detours,2026-12-25,4798eec,scp_top,eco_detours,19.9,0.0,10.1,,0,,,,"ECO rounds on the hand-off of eadc235: second round (222 detoured nets routed again; 6 wire and 36 hold buffers; 6 threads) then a third at 40 um (21 nets); sign-off electrical 9 pins over 320 ps at SS, worst 486 ps (run stopped before drc); not taken"
top_eco_detours,2026-12-25,cd1601f,scp_top,eco_detours,20.6,0.0,9.8,,0,1851.7,11869,,"ECO stage in three rounds on the route of a558711 (third round at 30 um, 65 nets): sign-off 7 pins over 320 ps at SS (236 before); flat setup +20.6 ps and hold +2.3 ps; full run SIGNOFF OPEN (26 pass; electrical, ir, levels open); handed off"
top_eco_long,2026-12-25,cd1601f,scp_top,eco_long,20.2,0.0,9.9,,0,,,,trial outside the flow: fourth round at twice the pin box plus 30 um (7 nets routed again) on the third round of cd1601f; the round's session left 1 pin over 320 ps (wire5018/A 325 ps); not taken
top_eco_long,2026-12-25,15bd1bb,scp_top,eco_long,20.0,0.0,9.8,,0,1851.7,11869,,ECO stage in four rounds on the route of a558711 (fourth round: 29 nets longer than 1.5 times their pin box plus 30 um routed again with no extra congestion rounds): sign-off no pin over 320 ps (7 before); flat setup +20.0 ps and hold +2.4 ps; full run SIGNOFF OPEN (27 pass; ir and levels open); handed off
repeat_builds,2026-12-25,9e87d27,scp_lane,6_final,,,,,,,,,rebuilt from a clean checkout at 4 threads (make -j2 lane-final pairing-final): every stage's database equal to the handed-off one; GDS equal but for its dates
repeat_builds,2026-12-25,9e87d27,scp_pairing,6_final,,,,,,,,,rebuilt from a clean checkout at 5 threads beside the lane: every stage's database equal to the handed-off one; GDS equal but for its dates
repeat_builds,2026-12-26,60a7536,scp_lane,signoff,10.6,0.0,10.4,0,0,3207.0,,57.5,complete make signoff from a clean checkout: databases equal to the handed-off ones byte for byte; full signoff run SIGNOFF PASS (28 checks)
repeat_builds,2026-12-26,60a7536,scp_pairing,signoff,39.3,0.0,12.4,0,0,4283.3,,55.9,complete make signoff from a clean checkout: databases equal to the handed-off ones byte for byte; full signoff run SIGNOFF OPEN (27 checks; structure open)
repeat_builds,2026-12-26,60a7536,scp_top,6_final,-25.4,-25.4,-6.4,0,0,,,,complete make signoff from a clean checkout: route with the same DEF netlist SDC and parasitics as the route of a558711; databases differ in about 1000 bytes not in the DEF
repeat_builds,2026-12-26,60a7536,scp_top,eco_repair,-7.7,-7.7,3.5,0,0,,,,complete make signoff from a clean checkout: ECO first round with the same figures DEF netlist and parasitics as the handed-off first round
wide_straps,2026-12-26,3d02b77,scp_lane,signoff,22.4,0.0,16.5,0,0,3220.0,,57.6,third grid on a branch from 60a7536 (not landed; its two script changes are in the record): 0.408 um M5 straps; full signoff run SIGNOFF PASS (28 checks); own drop 0.33%
wide_straps,2026-12-26,3d02b77,scp_pairing,signoff,-26.2,-81.4,16.8,0,0,4308.2,,56.1,third grid: 0.408 um M5 straps; full signoff run SIGNOFF FAIL on slack (6 chain-bus inputs miss setup at SS) and its record; own drop 0.28%; cause not traced
wide_straps,2026-12-26,3d02b77,scp_top,6_final,-263.3,-516.7,-19.7,0,0,,,,third grid before the ECO stage: M8 pairs centred on each partition; signoff ir at the route 1.83% VDD and 2.44% VSS (7.08% and 7.00% handed off); not handed off
repeat_builds,2026-12-26,60a7536,scp_top,eco_long,20.0,0.0,,0,0,,,,complete make signoff from a clean checkout: ECO fourth round and final views with the same DEF netlist SDC and SPEF (but its date) as 15bd1bb; top signoff run stopped by the machine before drc and mutants
pair_extension,2026-12-26,4af672b,scp_lane,signoff,22.4,0.0,16.5,0,0,3220.0,,57.6,pair extension RTL (lane RTL unchanged) with the third grid's partition straps; full signoff run SIGNOFF PASS (26 checks)
pair_extension,2026-12-26,4af672b,scp_pairing,signoff,,,,0,,,34090,61.0,pair extension grows the partition; width from 52% utilization (74.682 um); signoff run stopped after slack passed 36 of 36 and electrical failed one pin (328.5 ps at SS on a 90 um net to a pair_data output buffer)
pair_extension,2026-12-26,4af672b,scp_top,5_1_grt,-84.0,-181.2,-42.8,0,,,,,denser M8 mesh of 06750c4 and a die of 301.5 x 221.4 um; hold left to the ECO stage
pair_extension,2026-12-26,4af672b,scp_top,5_2_route,,,,0,54,,,,detailed route stopped after 31 iterations (66 min) at 43 to 60 violations: all at the center channel's VDD strap ends where an M5-to-M8 stack fills the gap that lane pins leave through
pair_extension,2026-12-26,3b9956e,scp_pairing,signoff,33.6,0.0,9.3,0,0,5597.0,40404,56.4,clean checkout with SLEW_MARGIN 10: full signoff run SIGNOFF PASS (26 checks); worst transition 280.9 ps; drop 0.36% VDD 0.39% VSS
pair_extension,2026-12-26,3b9956e,scp_top,5_1_grt,-747.2,-2053.3,-46.9,0,,,,,trimmed M5 strap ends; unbuffered chain-bus nets from the lanes to the pairing partition; hold left to the ECO stage
pair_extension,2026-12-26,3b9956e,scp_top,5_2_route,-563.3,-1354.7,-10.3,0,0,,,,detailed route converged in 23 min at 10 threads (9207 704 414 30 2 2 ... 0); setup misses on unbuffered chain-bus nets (u_lane2/chain_data[122] 852 ps transition)
pair_extension,2026-12-26,405b559,scp_top,eco_repair,-79.0,-169.0,8.5,0,0,,,,ECO first round after two stops (DRT-0222 on an emptied clock leaf; DPL-0036 on a wire buffer over a lane): 701 slew buffers on 558 nets; routed clean; figures from a two-corner session
pair_extension,2026-12-26,405b559,scp_top,eco_slew,-8.3,-8.3,7.8,0,3057,,,,ECO second round: 180 detoured nets routed again; detailed route stayed at 3057 violations in the center channel from iteration 5 to 64; stopped and not used
pair_extension,2026-12-26,1279803,scp_top,signoff,-33.7,-98.3,-9.8,0,32127,1849.3,11967,,route of 3b9956e and ECO first round: full signoff run SIGNOFF FAIL (21 pass; slack electrical clocks drc lvs fail; ir 1.55% VDD 1.68% VSS passes but for its stale pending row; levels read before the lane's run ended); flat setup -29.8 ps hold -2.1 ps
register_reset,2026-12-27,1040cc1,scp_lane,signoff,22.4,0.0,16.5,0,0,3220.0,24253,57.6,clean checkout rebuilt: full signoff run SIGNOFF PASS (26 checks) with the same figures as the build of 4af672b
register_reset,2026-12-27,1040cc1,scp_pairing,signoff,33.6,0.0,9.3,0,0,5597.0,40404,56.4,clean checkout rebuilt: full signoff run SIGNOFF PASS (26 checks) with the same figures as the build of 3b9956e
register_reset,2026-12-27,76e9207,scp_top,5_1_grt,-213.4,-700.6,-40.4,0,,,,,register port reset fix and pair_data[7] timed; hold left to the ECO stage
register_reset,2026-12-27,76e9207,scp_top,5_2_route,-50.5,-205.0,-4.8,0,0,,,,detailed route converged in 40 min at 10 threads (11017 1523 962 313 121 55 56 33 33 0)
register_reset,2026-12-27,34d85ef,scp_top,eco_repair,-169.1,-3133.0,-0.4,0,68,,,,ECO first round: 19 registers rehung (DRT-1231 recovered after 78aea95); 687 slew and 320 hold buffers; route stayed at 68 violations (shorts with rehung clock leaves in the center channel)
register_reset,2026-12-27,34d85ef,scp_top,eco_violations,-169.0,-3119.3,-0.6,0,0,,,,violation step: 40 nets of the 68 violations routed again; 0 after one pass
register_reset,2026-12-27,34d85ef,scp_top,signoff,-169.0,-3119.0,-0.6,0,31794,1848.1,12015,,full signoff run SIGNOFF FAIL (23 pass; slack fails on the new hold/func/FF row and clocks on the stale clock-slew row; electrical drc lvs open); ir 1.56% VDD 1.96% VSS; flat setup -169.0 ps hold -0.6 ps
top_eco_incremental,2026-12-27,310e3a4,scp_top,eco_repair,12.1,0.0,5.0,0,0,,,,first round mended (cells' slew limits; changed nets estimated; incremental global route; detailed route in its own sessions after DRT-1231): 370 cells new or resized; 1030 transition misses against 1134 routed
top_eco_incremental,2026-12-27,310e3a4,scp_top,signoff,12.1,0.0,7.0,0,31755,,,,full signoff run on the first round: SIGNOFF FAIL (24 pass); every slack item passes; 1030 pins over 320 ps at SS (worst u_pairing/chain_data[256] 1.662 ns); flat setup -209.9 ps (lane to pairing) hold +1.6 ps
top_eco_incremental,2026-12-27,98262e6,scp_top,eco_transition,-34.7,-46.1,7.3,0,0,,,,second round: 740 repeaters on 518 nets into partition pins by a full global route; 229 transition misses; flat setup -34.7 ps (distributor to lane +122.4 ps; lane to pairing +101.5 ps) hold +2.8 ps
top_eco_incremental,2026-12-27,6685c99,scp_top,eco_vt,27.7,0.0,7.7,0,0,,,,Vt step: 11 cells to SLVT on the two paths that missed setup; their nets routed again (245 4 4 0); 229 transition misses
top_eco_incremental,2026-12-27,6685c99,scp_top,signoff,27.7,0.0,7.7,0,31828,2019.8,,,full signoff run SIGNOFF OPEN (25 pass; electrical drc lvs open): 228 pins over 320 ps at SS (worst u_pairing/chain_data[108] 0.835 ns); ir 1.56% VDD 1.96% VSS; flat setup +27.7 ps hold +2.8 ps; make checks all pass
