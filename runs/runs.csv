run,stage reached,wns_ps,tns_ns,hold_ps,overflow,drc,area_um2,utilization_pct,cells,state
bank_synth_a,synthesis,,,,,,24236,,101288,RTL copy with 8 lanes during the l2c_comp rework
bank_synth_b,synthesis,,,,,,21025,,73665,RTL copy with 8 lanes during the l2c_comp rework
bank_place_0,1_synth (ODB-0045 in the scan swap),,,,,,20377,,67505,RTL copy with 8 lanes
bank_place_1,3_5 detailed placement,-633.8,-2076.7,-2.7 ideal clock,GPL 1.20 not reached,not run,11940 + 11236 macros,56,84200,RTL copy with 8 lanes; die equal to core; CI supply check failed
bank_place_2,3_5 detailed placement,-610.0,-2128.2,-2.3 ideal clock,GPL 1.20 not reached,not run,12040 + 11236 macros,56,84477,RTL copy with 8 lanes; CI checks clean; abstract for the slice
bank_place_3,3_5 detailed placement (make ci-flow),-91.2,-19.5,-2.3 ideal clock,GPL 1.17 not reached,not run,10543 + 11236 macros,53,66395,RTL copy with 4 lanes; CI checks clean; 37 min
bank_place_4,3_5 detailed placement,-65.9,-2.86,-2.3 ideal clock,not recorded,not run,11211 + 11236 macros,54,71523,RTL of commit 6cbd68a (decompressor line register unpacked a cycle ahead)
bank_place_5,3_5 detailed placement,-14.2,-0.071,-2.3 ideal clock,not recorded,not run,11211 + 11236 macros,54,72225,RTL of commit 06e4481 (per-unit select copies); 66713 cells at synthesis
slice_place_1,2_4 power grid (PDN-0179),,,,,,,,44374 at synthesis,RTL copy with 8 lanes; outline from an older bank size
slice_place_2,3_3 global placement (stopped),,,,GPL 72.5% of tiles overflowed,,,,,routability loop against the banks' blocked layers
slice_place_3,3_5 detailed placement (stopped after 14 min),,,,,,,,,3649 cells in the column channel despite a placement blockage
slice_place_4,3_5 detailed placement,-2021.4,-678.5,-12.3 ideal clock,routability loop off,not run,8298 cells + 4 banks + 9 macros,20.5 of the area outside macros,61638,logic spilled into the row channel; floorplan check passed
slice_place_5,3_3 global placement (GPL-0307),,,,,,,,,bands fenced; divergence after the timing-driven pass
slice_place_6,3_3 global placement (GPL-0307),,,,,,,,,bands fenced and step bound 1.02; divergence after the timing-driven pass
slice_place_7,3_4 repair_design; 3_5 stopped (DPL-0017),,,,,,,,,bands fenced without the timing-driven pass; flow put back to run 4
slice_place_8,3_5 detailed placement,-1402.0,-136.9,-4.4 ideal clock,GPL 0.10 reached; routability loop off,not run,8698 cells + 4 banks + 9 macros,,60609,north band 56.16 um; channel rows parked for global placement; 131 logic cells legalized into the channels and moved out after detailed placement
slice_place_9,3_5 detailed placement (not timed),,,,,,,,,run 8 with the wirelength swaps off; the same 131 logic cells legalized into the channels
slice_place_10,3_5 detailed placement,-534.6,-106.5,-3.3 ideal clock,GPL 0.10 reached; routability loop off,not run,8799 cells + 4 banks + 9 macros,19.8 of the area outside macros,61020,logic between the bands moved before repair; channels hold only buffers and taps; floorplan check passed; global placement of run 8 reused
slice_route_1,3_5 detailed placement (scan stitched),,,,,,8842 cells + 4 banks + 9 macros,,61285,global placement of slice run 10 with the new global-placement hook sourced on it; top's 8 chains of 1032 to 1033 flops; channel check clean
slice_route_2,4_1 clock tree (trial session),,,,,,,,,trial bank views as written (2094 fF clk pin; 0 to 1356 ps insertion): 2168 delay buffers and 7983 ps at a bank pin
slice_route_3,4_1 setup repair (stopped after 16 min),-448.3,,,,,,,,WNS stuck at u_fill_in/bank_fill_slot at 5% TNS
slice_route_4,4_1 hold repair (stopped after 27 min),,,-149.9,,,,,,bank views without insertion in their arcs; 12234 hold buffers
slice_route_5,4_1 hold repair (RSZ-0060 after 33 min),,,-131.6,,,,,,bank views with 240 ps insertion in their arcs; 8732 hold endpoints; 14029 hold buffers
slice_route_6,4_cts,-534.5,-261.2,-169.6 SS / -161.0 FF,,,9246 cells + 4 banks + 9 macros,,62698,repair held off by margins; top flops 560 to 730 ps at SS with 171 ps spread; estimates on trial bank views
slice_route_7,5_1 global route (one round; GRT-0116 in the incremental route),,,,1566743 (M5 696663; M3 631506),not run,,,,tree of slice_route_6 before repair; banks' LEF corrected; pin access 32.5 min on one thread; route 2.8 min; overflow over the banks and along the column channel
slice_route_8,5_1 global route (five rounds; stopped after 100 min of routing),,,,not reported,not run,,,,same database; still removing overflow when stopped; the flow's own step on slice_route_6 stopped likewise after 57 min
bank_route_0,3_5 detailed placement (scan stitched),-45.4,-0.156,-2.3 ideal clock,GPL 1.19 not reached,not run,11231 + 11236 macros,56,72438,core 199.584 x 200.88 um at 52.97% starting utilization; 8 chains of 1824 to 1825 flops stitched after global placement
bank_route_1,4_1 setup repair (stopped),-1338.9,,,,,,,,scan_en free in the repair: 14142 endpoints at the SE and ICG enable pins
bank_route_2,4_1 setup repair (stopped after 790 iterations),-54.4,,,,,,,,1141 endpoints; 7 delay buffers ahead of the ungated register tree left its flops 25 ps after the gated ones
bank_route_3,4_1 hold repair (stopped),5.1,,-54.9 (TNS -25.5 ns),,,,,,register tree balanced by one delay buffer; hold pass stalled on SI pins with scan_en free
bank_route_4,4_1 hold repair (stopped),5.1,,-54.9 (TNS -26.1 ns),,,,,,10 ps hold margin; stalled the same way
bank_route_5,4_cts,-136.3,-45.96,-5.6 FF / +16.1 SS,,,12978 + 11236 macros,61,89168,chains put in clock-leaf order (112 mm of hops); 2259 SI and 10028 stock hold buffers (RSZ-0060 at 12%); register insertion about 436 ps at SS
slice_place_11,3_5 detailed placement,-189.8,-0.732,-6.3 ideal clock,GPL 0.10 reached; routability loop off,not run,,83 of the core with banks,57422,RTL 268d4a0; buffers between the bands removed after global placement; one failing group (memory-queue room); trial bank views
slice_place_12,3_5 detailed placement,-155.9,-0.721,-4.2 ideal clock,GPL 0.10 reached; routability loop off,not run,,84 of the core with banks,61617,RTL a956aa8; top chains stitched with both ends at the north edge; chain end to scan_out port worst
slice_place_13,3_6 repair after placement (ORFS place_repair_timing),-5.0,-0.011,-0.1 ideal clock,GPL 0.10 reached; routability loop off,not run,,83 of the core with banks,58496,RTL a956aa8; chains end at the south edge; scan port budget 0.10 ns; -58.5 ps before repair
slice_place_14,3_5 detailed placement with setup repair in the hook,-5.0,-0.011,-8.9 ideal clock,GPL 0.10 reached; routability loop off,not run,,83 of the core with banks,57971,RTL a956aa8; the flow's own repair after detailed placement; channel check clean; trial bank views
bank_route_6,5_1 global route (stopped in overflow removal),,,,overflow 27863 over 10662 gcells at extra iteration 25,not run,,,,database of bank_route_5; pin access 696 s; hot in the west strip and the middle; second round with the NDR of 38 clock nets dropped stopped
bank_route_7,5_1 global route trials (one round each),,,,22110 with clock nets on M2 to M6 against 27646 on M5 to M6 (M4 14873 and 17664),not run,,,,layer adjustment 0.15 for 30 iterations did no better; most overflow is horizontal on M4
slice_place_15,3_5 detailed placement with setup repair in the hook,-0.3,-0.0003,-2.2 ideal clock,GPL 0.10 reached; routability loop off,not run,,83 of the core with banks,60159,RTL a956aa8; flow 2cc9689; die 424.104 x 516.24 um on trial views of the resized bank (bank_route_0); column channel 11.904 um; channel check clean
bank_route_8,4_cts,-14.9,-0.015,+10.0 SS and FF (10 ps margin),,,13097 + 11236 macros,61,87573,placement of bank_route_0; SLVT tree and clock gates; clusters 30/80 um and gates 12/60 um; macro clocks 30 ps ahead of the mean flop; chains in leaf order in windows of 128 (44.8 mm of hops); 3836 SI and 8802 hold buffers; flops 339 to 455 ps late at SS; 1175 s at 6 threads
bank_route_9,5_1 global route tries (stopped),,,,a: 28635 at iteration 10 (15821 in 86 gcells on clock NDR nets); b: 7027; c: 708 at 20; d: 0 at 12; e: 0 at 13,not run,,,,database of bank_route_8; clock NDRs removed and clock layers M2-M6 from b; M6 adjustment 0.10 from c; south pins spread over the strips from d; d stopped in setup repair at -378.7 ps (a macro wd_in); e stopped in hold repair at -750.1 ps
bank_route_10,5_2 detailed route (stopped in the second pass),-864.1 global route,,-750.1 global route,0 after 13 extra iterations (1345256 um),38673 after the first pass,,,,try f of the global route: clock NDRs removed; clock layers M2-M6; M6 adjustment 0.10; south pins spread over the strips; repair_design only (795 buffers on 400 nets); worst setup and hold through u_comp capture clock nets routed with up to 3.6 times their estimated wire; detailed route at 8 threads: first pass 41 min and 31.7 GB; stopped over the memory allowance
slice_route_9,5_1 global route (one round; trial session),,,,1443548 (M3 767307; M5 442627; M2 136027),not run,,,60159,slice_place_15 as placed; no tree; pin access 529 s and route 129 s at 4 threads; M7 18% used; 2921 buffers in the column channel and 2438 in the row channel
slice_route_10,5_1 global route (one round; trial session),,,,2093668 (M3 1203112; M5 641329),not run,,,,global placement of slice_place_15 with a band-edge repeater for each of 4524 crossing pins (dont_touch crossings); M7 12% used; the router blocks M7 over the banks; interim bank views with the bank's tree
slice_route_11,5_1 global route (one round; trial session),,,,677736 (M3 279889; M5 125941; M6 80643; M2 79381; M7 56822),not run,,,,slice_route_10 with M8 as the router's top layer at zero capacity and M7 at no adjustment; M7 resources 1.19 M to 3.05 M; M7 54% used
slice_route_12,5_1 global route (one round; trial session),-458.4,-81.5,-125.5 SS,486602 (M5 153571; M3 152578; M2 60140; M6 51664; M4 41999; M7 26650),not run,10081,,74351,die 459.888 x 551.88 um (north band 74.52; south band 51.84; side bands 17.9); four clock roots and bank chains: top flops 791 to 891 ps; setup repair on the worst 5%; 11048 hold buffers then RSZ-0060; timing at the tree; estimates on interim bank views
slice_route_13,5_1 global route (one round; trial session),,,,152814 (M2 69166; M4 51242; M6 31395; M7 538; M5 313; M3 160),not run,,,74351,tree of slice_route_12 routed with the bank's route view (LEF without its M6 obstruction; region adjustments on M6 over the banks); vertical overflow over the banks gone; horizontal overflow left in the middle of both bands
slice_route_14,5_1 global route (one round; trial session),-372.8,-92.4,-80.0 SS,148407 (M2 59025; M4 52101; M6 34786; M7 1530; M5 641; M3 324),not run,10365,,76587,die 484.176 x 581.04 um (north band 95.04; south band 60.48; side bands 30); bank route view in global route; top flops 739 to 807 ps after levelling and 670 to 805 after repair; 3589 SI and 8625 hold buffers then RSZ-0060; SLVT 10.0%; timing at the tree; estimates on interim bank views
bank_route_11,5_1 global route trial (one round; ideal clock),-230.3 global route,-35.8,,0 after 10 extra iterations (1147547 um),not run,,,,placement of a clean checkout's CI run with the strip pin plan; no tree; signal settings of bank_route_10; 1584 nets across the middle macro columns routed 1.6 times their HPWL (92 over three times); -31.5 ps on placement estimates
bank_route_12,5_1 global route trial (one round; ideal clock),-80.0 global route,-3.6,,0 after 6 extra iterations (1093445 um),not run,,,,north macro of each column flush with the core's north edge so the band without macros runs across the middle; 972 nets across the middle columns routed 1.17 times their HPWL (none over three times); -40.2 ps on placement estimates
bank_route_13,5_1 global route trial (one round),-1115.9 global route,-551.7,-224.7 global route,0 (1328014 um),not run,,,,tree database of bank_route_8 with clock nets on M5 and M6 and no double-spacing rule; signal settings of bank_route_10; crossing nets detour as in bank_route_10
bank_route_14,5_1 global route (stopped in hold repair),-88.6 global route before repair,,-32.3 global route before repair,0 after 5 extra iterations (1188715 um),not run,,,,first run of the middle-band floorplan with its tree; same flow and figures as bank_route_15 up to the hold repair at global route; stopped when the machine went down
bank_route_15,6 final and GDS,-94.8 extracted (flow),-19.775,-8.1 FF extracted (flow),0 after 5 extra iterations (1188715 um),0 after 8 passes (33413 after the first),12739 + 11236 macros,60,83069,middle-band floorplan from a clean build at 8 threads (detailed route 6); placed -26.6 ps; tree flops 264 to 399 ps at SS (135 ps skew) and data macros 323 to 330 ps; 3132 SI and 4323 hold buffers at the tree; at global route setup -88.6 and hold -32.3 ps before repair; 7260 hold buffers in all (4.2% of cell area); SLVT 13.1%; global route after repair -62.9 ps and -2.0 ps at FF; detailed route 2 h 54 min and 32.3 GB at 6 threads; no antenna violation; 1033847 um and 1021089 vias
slice_route_15,5_1 global route (one round; trial session),-65.0 global route,-0.659,-5.2 global route,60727 (M4 28982; M2 16737; M6 14681),not run,,,59129,committed slice flow on the bank's placed views of bank_route_15; placed -32.4 ps; overflow in both bands x 160 to 280 um within 30 um of the bank edge; 932 of 2574 nets across x 200 um in the north band with every pin in its lowest 10 um
slice_route_16,5_1 global route (one round; trial session),-103.1 global route,-0.515,-4.1 global route,61 (M4 34; M2 21; M6 6),not run,,,,datapath slices in stripes across their bands; crossing repeaters at 16 heights up to 36 um; M6 adjustment 0.10
slice_route_17,5_1 global route (flow stage after the tree; repair skipped),-164.9 global route,-12.7,-82.6 SS; -74.0 FF global route,0 after 9 rounds (2752965 um); 18 in one round of the placement,not run,9944,,68745,run 16 with the placement's buffers on bank-pin nets removed before the crossings; placed -21.5 ps; tree on the bank's tree views: top flops 591 to 754 ps at SS; 7909 hold and 3043 SI buffers (RSZ-0060); hold buffers 7.3% of area; SLVT 10.6%
bank_route_15_signoff,signoff run (all checks; both modes; SS TT FF),-94.8 sign-off,-19.77,-19.3 shift FF (-5.6 func FF),,drc pass,12739 + 11236 macros,,83069,first full sign-off of the routed bank: FAIL with 23 passed; failed slack; ir (VDD 0.94% VSS 1.02% against 0.5%); clocks (TT clock slew 108.8 ps; port skew 53.9 ps); electrical (46 slew pins); lvs; drc; gatesim 22 of 22; rtl; equiv pass
bank_route_15_eco,ECO repair (detailed route stopped),-38.1 extracted (flow) after repair,-1.396,+4.2 FF after repair,,DRT-1231 on an unchanged flop's SE pin in three attempts,,,,threshold swaps and sizing (836 cells; 781 swaps) and 876 hold buffers with the shift-mode port budget; repair_design 14 buffers; no ECO database written
slice_route_18,5_1 global route (setup repair stopped),-167.2 global route before repair,,-61.9 global route before repair,0 (2744929 um),not run,,,,placement of run 17 (old RTL) through the tree and global route on the routed bank views; flow with gate-clone repair_design and bounded repair after global route; tree hold repair at its bound at -70.1 ps with 7875 BUFx2
slice_route_19,6 final and GDS,-197.8 extracted (flow),-13.37,-7.6 FF extracted (flow),0 (2696753 um),0 after 6 passes (33005 after the first),9815,,66683,RTL with gate enables from registers (synthesis 45746 cells); routed bank views; tree hold with HB cells (2022 buffers); top flops 600.9 to 675.6 ps at SS (spread 74.7); at global route setup -30.7 ps and hold +10.3 ps; detailed route 2 h 10 min and 12.6 GB at 6 threads; 2567185 um and 806429 vias; no antenna violation; extracted slew up to 777 ps on the M7 crossings over the banks; SLVT 12.9%; hold buffers 8.1% of area
slice_route_19_signoff,signoff run (all checks; both modes; SS TT FF),-197.8 sign-off,-12.45,-4.7 FF,,drc pass,9815,,66683,first full sign-off of the routed slice on bank_route_15's views: FAIL with 24 passed; failed slack; electrical (2311 slew pins; 2024 band repeaters of crossings driven by bank outputs); ir (VDD 3.74% VSS 4.11% against 2.5%); clocks (port skew 52.5 ps; TT clock slew 76.3 ps on 2 pins); levels (bank FAIL); flat timing -197.8 ps SS (cross -125.6); hold -17.5 ps FF cross; IR sum 4.68% / 5.13%; scan shift 40 chains PASS
slice_route_21,5_1 global route (trial from run 19's resized placement),-41.1 global route after repair,,+15.0 global route,0 (2695436 um),not run,,,,spans driven by BUFx12f; M1 to M5 closed in the banks' free edge strips and M3 at 10% in the vertical channels; 48 vertical wires over 100 um still on M3 in global-routing cells that straddle a bank edge; -168.0 ps before repair
bank_route_16,5_1 global route (stopped as detailed route began),-32.6 global route after repair,-0.51,+1.8 SS; +4.2 FF,0 (1224941 um),not run,12999,52.97,85914,flow of 766b6c5: M5 pairs every 2.7 um and at row ends; leaves of 20 flops over 40 um; port registers balanced (0 beyond 25 ps); hold repaired with the shift budget; registers 270.6 to 409.5 ps at SS on placement parasitics; SLVT 13.5%; hold buffers 5.6% of cell area
slice_route_22,6 final and GDS,-94.5 extracted (flow),-12.29,-42.9 FF extracted (flow; -12.6 with FF alone at the worst endpoint),0 (2695494 um),0 after 7 passes (35351 after the first),9823,,66169,spans driven by BUFx12f; M3 closed in the banks' edge strips and the vertical channels; M7 estimated at 0.193 fF/um; global route -39.2 ps after repair; detailed route 2 h 19 min and 12.5 GB at 6 threads; 2566514 um and 801790 vias; no antenna violation; 2190 slew pins over 320 ps (crossings driven by bank outputs); SLVT 13.0%; hold buffers 7.3% of area
slice_route_23,5_1 global route (detailed route stopped after 23 min),-35.7 global route after repair,-4.26,-19.0 FF global route (stage report; +2.1 in the flow's repair),0 (2699325 um),not run,10397,,68370,as run 22 and each of the 2176 crossing bank outputs driven from a BUFx12f in the row channel; -93.6 ps before repair against -169.9 ps for run 22; 17 slew pins in the stage report; SLVT 12.8%; hold buffers 7.3% of area
bank_route_17,6 final and GDS; swap ECO (778 threshold swaps),-23.1 sign-off after the swap ECO; -57.0 extracted (flow) as routed; -25.4 global route,-0.228 sign-off after the swap ECO,-2.5 FF sign-off after the swap ECO; -4.6 extracted (flow) as routed; +1.6 FF global route,0 (1203320 um),0 after 8 passes (35458 after the first),12136 + 11236 macros,52.97,81453,tree around the gates (gates as leaf drivers among their flops; 922 clones; 146 ungated leaf buffers; builder on the root net); flops 242.3 to 312.0 ps at SS and 161.1 to 217.0 at FF on placement parasitics; IR 0.31% VDD and 0.32% VSS at sign-off; 907 slew pins at SS (777 clock-gate SE pins on scan-enable nets); TT clock slew 61.5 ps on 4 pins; SLVT 11.9%; hold buffers 4.5% of cell area
slice_route_24,5_1 global route,-26.7 global route after repair,-0.92,-35.8 FF global route (fill port input registers),0,not run,9890,,64466,reset copies (RTL 3b0f90e); designed trunk and local trees on leaf drivers; on trial views of bank_route_17's tree (estimates); bank pins within 2.3 ps; top flops 460.6 to 555.7 ps at SS on global routes; trunk on M5 and arms on M2 and M4 instead of M7 and M6; 2931 hold buffers at the tree step; SLVT 14.4%; hold buffers 6.2% of cell area
slice_route_25,6 final,-111.8 extracted (flow); -12.9 global route after repair,-4.51 extracted (flow),+1.3 FF extracted (flow); +15.0 global route,0,0 after 9 passes (31651 after the first),,,,trunk on M7 and arms on M6 ending on repeaters beside the bank pins; local trees levelled on global routes; boundary registers on leaves of their role; on the routed views of bank_route_17 as routed; bank pins 209.2 to 211.3 ps and top flops 384.6 to 477.7 ps at SS on global routes; 290 hold buffers at global route; detailed route 2 h 28 min at 6 threads and 14.7 GB; loss on span segments and response-lane grant registers
bank_route_19,6 final and GDS; swap ECO (759 threshold swaps),-5.0 extracted (flow) after the swap ECO; -62.7 extracted (flow) as routed; -4.8 global route,-0.011 extracted (flow) after the swap ECO,-1.4 FF extracted (flow) after the swap ECO; +9.9 global route,0 (1202876 um),0 after 7 passes (35774 after the first),12161 + 11236 macros,52.97,81633,run 17's synthesis placement and tree; 252 gates over 12 flops swapped to ICGx4 before global route; scan-enable nets repaired with the case analysis lifted (166 buffers in 47 nets); setup repaired with a 25 ps margin and useful skew on 46 flops (59 BUFx2); hold margin 10 ps (757 hold buffers); detailed route 1 h 11 min at 6 threads and 33.4 GB; SLVT 13.2%; hold buffers 4.6% of cell area
bank_route_18,5_1 global route (stopped during hold repair; built twice),-41.0 global route after 400 setup iterations,,-40.1 global route before repair,0,not run,,52.97,,RTL with the compressor's fit per lane and gates over 12 flops as ICGx4 in the tree; -28.6 ps on 8 path groups at placement against -19.2 ps on 1 for run 17's RTL; builder's last buffers 121.7 to 189.8 ps at FF on global routes against 127.0 to 168.3 ps; hold -38.4 ps before any repair; 14091 endpoints under the 20 ps hold margin; the RTL went back to the freeze after it
slice_route_26,5_1 global route,-1.4 global route after repair; -96.1 before,,+14.9 global route,0 (2686236 um),not run,,,,from synthesis on the bank's tree views (flops 177.6 to 262.2 ps behind the pin at SS); 12 span segments on M3 and 5 on M5 in the column channel region's first cell (x = 233.70 um); span_wbq_space_1__1_net on M3 at 192.0 ps against 107.0 ps on M7; grant registers inside their capture window (worst setup from a bank +24.9 ps); 265 capturing registers outside their window all late (231 behind a delay buffer of the tree step)
slice_route_26b,5_1 global route,+1.5 global route after repair; -98.4 before,,+14.8 global route,0 (2695231 um),not run,,,,run 26's placement with the column channel regions a cell wider to the west and late boundary leaves giving back their delay buffers; no long M3 or M5 wire at the column channel; capturing registers outside their window 16 (6.4 ps) and launching 17 (2.0 ps); bank pins 18 to 21 ps later than run 26 with the port repeater's net on 87 um of M5 beside the north band's trunk strip
slice_route_26c,5_1 global route,+1.0 global route after repair; -78.7 before,,+11.0 global route,0,not run,,,,run 26b with the span chains over a bank column from a new placement; wbq_space chains at x = 232 to 233 um with both long segments on M7; no long M3 or M5 wire outside the side bands; launching registers outside their window 0 and capturing 84 (15.4 ps late); port repeater net on M7
bank_route_20,6 final and GDS; swap ECO (397 threshold swaps); full sign-off,-2.5 sign-off after the swap ECO; -29.3 extracted (flow) as routed; -26.5 global route on estimates scaled to the extraction,-0.0025 sign-off after the swap ECO,-2.1 FF sign-off after the swap ECO; +9.1 global route,0,0 after 8 passes (27941 after the first),12241 + 11236 macros,52.97,82241,"run 19's synthesis placement and tree; global-route estimates scaled to sign-off's extraction (capacitance x1.10, resistance x1.20); slew repaired 20% under the limit (465 buffers in 208 nets); setup margin 10 ps; useful skew on 42 flops; 932 hold buffers; detailed route 1 h 14 min at 6 threads and 33.3 GB; sign-off: electrical passes, only slack open; clock skew 81.0 ps; IR 0.31%; SLVT 12.9%; hold buffers 4.6% of cell area"
bank_route_21,5_1 global route (trial; not routed),-38.2 global route on the scaled estimates,-5.19 global route,+9.8 global route,0,not run,,52.97,,run 20 with the builder's 89 leaf buffers levelled by 95 BUFx4f delay cells after the tree (flops 263.8 to 306.0 ps at SS on placement parasitics against 242.3 to 307.6); data macro write inputs and the decompressor worst; not kept
slice_route_28a,5_1 global route (stopped in its 14th round against overflow),-1063.9 tree stage on placement parasitics,-1779.6 tree stage,-882.1 tree stage,"not finished after 14 rounds (9482 congested cells after 5 rounds, 9454 horizontal, mostly in the south band at x = 200 to 240 um)",not run,,,,"reference for run 28: the flow of 0b16882 from synthesis on the placed bank's views of the day (ideal clock, so the tree-stage slack is the bank clock pin's 2.5 ns slew behind clkdelay_pin_u_bank1_16); 1895 delay buffers after the tree; u_req_in/in_addr[6] reaches u_bank3/wdata_half at 1665.5 ps through 12 cells with four hold buffers on the shared net; worst BUFx4 crossing driver slew 229.5 ps"
slice_route_28b,5_1 global route (stopped in its third round against overflow: GRT-0229),-1059.3 tree stage on placement parasitics,-1739.0 tree stage,-937.9 tree stage,stopped (vertical edge usage 65437 against 3400 at gcell 418 110 in the column channel at the south row's foot),not run,,,,"run 28a with a buffer of its own beside the source for the crossings of 46 source nets that also feed the top's logic, BUFx12f drivers for the crossings of bank inputs and a spaced M7 rule (0.096 um) on the 2296 nets leaving the row channel across a bank row; wdata_half reached at 1033.6 ps through 6 cells; worst crossing driver slew 63.7 ps; the spaced rule is taken out again"
slice_route_28c,5_1 global route (no overflow after three rounds; stopped in the repair after it),,,,0 (2702007 um),not run,,,,run 28b's tree with global route restarted without the spaced rule
slice_route_28d,5_1 global route,-7.1 global route after repair,,+14.8 global route after repair,0 (2685060 um),not run,,,65404,"trial copies of the day's placed bank views with the plan's bank tree put in; leaves without a boundary role levelled to within 15 ps of the trees' target (132 moved and 203 delay buffers at the tree stage, 121 moved and 45 more on global routes); top flops 49.0 ps apart at SS at the tree stage and 58.5 ps (459.5 to 518.0 ps) on global routes; 277 hold buffers at global route; all stages at 4 threads"
bank_route_22,"6 final and GDS; swap ECO (421 threshold swaps, 24 of them to RVT); full sign-off",+3.8 sign-off after the swap ECO; -29.3 extracted (flow) as routed; -26.5 global route on estimates scaled to the extraction,0 sign-off after the swap ECO,+3.7 FF sign-off after the swap ECO; +1.7 global route,0,0 after 8 passes (27941 after the first),12241 + 11236 macros,52.97,82241,"run 20's flow built again from synthesis on a new machine (same figures to global route, same routed wire length of 1051877 um); detailed route 2 h 33 min at 6 threads and 33.2 GB beside two slice trials; ECO: 397 swaps to SLVT, the clock buffer of u_decomp/wb_data[317] and 23 hold-path cells to RVT; full sign-off ended before drc and gatesim reported (24 checks passed), then drc, gatesim and mutants passed alone; SLVT 12.9%; hold buffers 4.6% of cell area"
slice_route_29,5_1 global route,-6.9 global route after repair,,+15.0 global route after repair,0 (2696572 um),not run,,,,"on the tree views of bank_route_22; feed buffers for the 46 bank-input sources that also feed the top's logic; BUFx12f crossing drivers; leaf step (146 leaves moved, 384 delay buffers); top flops 408.6 to 472.9 ps (64.3 ps) and tag macro clock pins 388.4 to 487.1 ps (98.7 ps) at SS on global routes; 290 hold buffers at global route; 8 threads"
slice_route_30,4 clock tree (stopped in global route at the end of the session),-116.2 tree stage on placement parasitics,,+31.8 tree stage,,not run,,,,as run 29 on the routed views of bank_route_22; top flops 473.2 to 558.7 ps (85.5 ps) and tag macro clock pins 458.3 to 558.7 ps at SS at the tree stage; leaf step moved 135 leaves and added 32 delay buffers; 2808 hold buffers at the tree stage; 8 threads
bank_place_6,3_5 detailed placement (trial),-78.4,-10.45,+3.9 ideal clock,not recorded,not run,12439 + 11236 macros,59.13,,"line pipeline before the select copies (branch ctrl at 0204e1a with the compressor of de536f6); 89979 cells at synthesis; store select fanout over the 1,024-bit store read port"
bank_place_7,3_5 detailed placement (trial; clock tree started),-10.3,-0.021,+7.8 ideal clock,not recorded,not run,12368 + 11236 macros,58.95,,"line pipeline with the select copies (branch ctrl at cbff7d2 merged on main); 87652 cells at synthesis; worst paths in the unchanged decompressor (u_chunk to wb_data and hold_q, 2 endpoints)"
bank_place_7_grt,5_1 global route (trial on run 7's tree; failed: GRT-0116),,,,244 after 30 rounds with M6 not derated (M6 115; M2 63; M4 43); 827 edges after 15 rounds with M6 at 0.10 (stopped),not run,12368 + 11236 macros,58.95,,global route alone at eight threads on bank_place_7's tree database; overflow horizontal over the middle macro pair
bank_route_23,5_1 global route (stopped after ten rounds),-20.5 tree stage on placement parasitics; +1.4 after the setup repair,-0.240,+4.9 FF tree stage,6892 congested edges after five rounds; 4900 after ten (M6 not derated),not run,12582 + 11236 macros,59.49,89438,line pipeline at 883c1dd with the flow of 141b5a0 (enable nets of the cloned gates buffered before the tree; M6 not derated); setup repair entered at -143.8 ps on 660 endpoints (-1035.1 ps on 2692 without the enable buffering); worst paths in the decompressor
slice_route_31,5_1 global route,-66.2 global route after repair; -104.0 before; -155.2 tree stage,-11.24 global route after repair (endpoint TNS),+10.3 global route after repair; -65.9 before,0,not run,,,43942 at synthesis,on the tree views of bank_route_23 (line pipeline); tag macro clock pins 344.2 to 583.7 ps at SS; top flops 71.3 ps apart; worst setup in the tag pipeline (rt_woken)
bank_route_24,"4_1 clock tree, setup repair (stopped at -86 ps)",-66.7 placement; -238.6 entering the setup repair after the tree,-5.9 placement,,not run,not run,11592 + 11236 macros,52.50,74000,"trial at two fill slots, flat synthesis with the own flop map, outline 212.112 x 213.84 um, commit 38a105a; port-register step hung 21 leaves on one BUFx2 leaf (301 ps slew), fixed in 45a1513"
bank_route_25,5_1 global route (stopped after ten rounds),-117.2 placement; -65.8 clock stage after repair,-36.8 placement; -2.86 clock stage,+8.4 FF clock stage (7060 hold buffers),442 congested edges after five rounds; 4900 after ten (horizontal over the middle macro pair),not run,12159 + 11236 macros,52.82,76814,"three fill slots, flat synthesis, outline 216.0 x 213.84 um, flow of 45a1513, eight threads; 2121 signal nets cross the middle macro pair; worst paths in the compressor's code choice"
slice_route_32,5_1 global route (hold repair stopped at +8.8 ps),-11.0 global route after repair; -128.6 before; -126.4 tree stage,-0.041 global route after repair (endpoint TNS),+8.8 global route after repair; -26.9 before,0,not run,,,44523 at synthesis,"on the tree views of bank_route_25 (three fill slots, bank 216.0 x 213.84 um); side bands 17.904 um, north band 77.76 um; top flops 65.8 ps and tag macro clock pins 58.2 ps apart at SS at the tree stage"
bank_route_26,5_2 detailed route (ended in its second pass),-145.7 global route stage end (flow wire scaling); -144.1 after setup repair; -87.6 clock stage,-47.56 global route stage end; -7.17 clock stage,"-42.3 global route stage end (hold TNS -4.17 ns, pass bounded at 1500 iterations); +10.0 FF clock stage (7546 hold buffers)",0,59932 after the first pass,12159 + 11236 macros,52.82,76814,"one logic region (macro columns against the side edges, pin channels of 3.84 um), netlist of bank_route_25, flow of 78ad1b0, eight threads; global routing 3 min 12 s; worst paths in the decompressor (chunk select copies to ret_data)"
slice_route_33,5_1 global route,-27.0 global route after repair; -106.2 before; -95.4 tree stage,,+14.7 global route after repair; -35.9 before,0,not run,,,44523 at synthesis,"on the tree views of bank_route_26 (one-region bank, pins over the logic region); top flops 88.9 ps and tag macro clock pins 69.7 ps apart at SS at the tree stage"
bank_place_27a,3 placement (4 threads),-231.0 placement,-78.4 placement,,,not run,12091 + 11236 macros,52.66,76302,compressor code choice from its line flags alone (5dfb27a); the unchanged decompressor adder mapped 29 cells deep; compressor -97.2
bank_place_27b,3 placement (4 threads),-87.5 placement,-24.3 placement,,,not run,12111 + 11236 macros,52.71,76883,"decompressor operand registers, stage E7, one command field, hold register as merge register, alone (1acc606); worst into the line register from e5_valid"
bank_route_27,4 clock tree (stopped in its macro clock step),-57.8 placement,-10.2 placement,,,not run,12105 + 11236 macros,52.69,76854,"both merged (7534b16), eight threads; line register from e5_valid through the rotation select (526 endpoints, 21 levels); stopped for the registered read claim"
bank_place_28a,"4 clock tree (stopped in its macro clock step, 4 threads)",-39.6 placement,-2.36 placement,,,not run,12039 + 11236 macros,52.55,76251,"read claim from a register (11fc7bc); line register from the claim (87 endpoints, 18 levels), adder paths -27.8; stopped for run 28"
bank_place_28b,"3 placement (4 threads), utilization check failed",,,,,not run,12439 + 11236 macros,53.45,80654,"separate read and write rotations on 11fc7bc (56fbc69); over the 53% start, not kept"
bank_place_28c,3 placement (4 threads),-33.0 placement,-1.58 placement,,,not run,12061 + 11236 macros,52.60,76074,"prefix adder as a kept module on 11fc7bc (a668770), the RTL of bank_route_28; same figures as run 28's placement at eight threads"
bank_route_28,5_2 detailed route (ended in its second pass),"-16.6 global route stage end; -113.5 before repair; -6.1 clock stage (17 endpoints, line register); -33.0 placement",-0.090 global route stage end; -0.044 clock stage; -1.58 placement,"-3.65 global route stage end (4 scan inputs, TNS -0.009 ns); +10.0 FF clock stage (6265 hold buffers)",0,"55721 after the first pass (29 min, six threads, peak 35.9 GB)",12061 + 11236 macros,52.60,76074,"RTL d6489d4 (compressor choice from line flags, operand registers and E7, read claim register, kept prefix adders), one-region floorplan, flow of 4a2bd6d, eight threads"
bank_route_29,5_1 global route (stopped at its start),-20.4 clock stage; -17.9 placement,-1.11 clock stage; -0.48 placement,+9.8 FF clock stage (8367 hold buffers),,not run,12040 + 11236 macros,52.55,75658,"RTL of d07490c (before the line-rate change), one-region floorplan 216.0 x 213.84 um, eight threads; its placed views served the slice syntheses below; stopped for the line-rate RTL's layout"
bank_floorplan_30a,"2 floorplan, utilization check failed",,,,,not run,12285 + 11236 macros,53.10,79037,shared line buffers and store-and-read in the outline of 216.0 x 213.84 um; over the 53% start
bank_place_30,"3_3 global placement (CI flow, eight threads)",,,,,not run,12285 + 11236 macros,52.78,79037,"shared line buffers and store-and-read, outline 217.296 x 213.84 um"
slice_synth_34,"1 synthesis, size check failed",,,,,not run,,,52240,"line-rate change with 16 replay entries, on bank_route_29's placed views; logic cells over the limit of 48,000"
slice_synth_35,1 synthesis,,,,,not run,,,46594,"line-rate change with 8 replay entries (built), on bank_route_29's placed views; logic cells, buffers and ties aside (50,737 in all)"
bank_route_31,"6 final, after the swap ECO","-10.4 routed after the swap ECO (flow extraction, 16 endpoints); -35.2 routed before it; -13.4 global route stage end; -16.3 clock stage; -37.9 placement",-0.125 routed after the swap ECO; -1.43 before it; -0.073 global route stage end; -2.26 placement,"-0.96 FF routed after the swap ECO (TNS -0.002 ns); -2.0 before it; +9.4 global route stage end (9700 hold buffers, 4.7%)",0,"0 after detailed route (1 h 47 min, six threads, peak 38.5 GB); 0 antenna violations",12285 + 11236 macros,52.78,79037,"line-rate RTL (6647681: shared line buffers, store-and-read, grant in the message's lookup), outline 217.296 x 213.84 um, eight threads; every port register within 25 ps of the mean flop at the clock stage; swap ECO 334 threshold swaps, no cell added or moved; scan 18,381 flops on 8 chains; not signed off"
slice_place_34,3 placement,-24.1 placement,-0.205 placement,,,not run,,,50737 at synthesis,"line-rate RTL (6647681) on bank_route_31's placed views, four threads; worst path from the tag macros through E2 into the update register u1_way"
slice_route_35,5_1 global route,"-96.9 global route after repair (-71.7 after the setup pass, before hold repair); -189.2 before; -85.4 tree stage",-5.21 global route after the setup pass (1232 endpoints),+12.6 global route after repair; -26.6 before; +14.7 tree stage,0,not run,,,50737 at synthesis,"line-rate RTL (6647681) on bank_route_31's tree views, four threads; worst endpoints in the tag pipeline: the write slots' old-size registers ws_old_size and the update register u1_way, from the tag macros through E2; top flops 472.0 to 572.1 ps (100.2 ps) and tag macro clock pins 472.0 to 540.3 ps at SS at the tree stage"
slice_route_36,"5_1 global route, failed (283 overflow after 30 rounds, 240 on M6)",-139.6 tree stage after repair; -136.3 tree stage report; -60.8 placement,-7.48 tree stage after repair,+20.3 tree stage,283,not run,,,,"c3b4478 (a write hit's old run written a cycle after E2) on bank_route_31's tree views, four threads; the old-size registers left the worst paths, and an input path to u_wb_out/wb_valid led from placement on; global route diverged where run 35 converged"
slice_place_37,3 placement; global route of the placement in a session of its own (stopped after 15 rounds),-15.2 placement,,-11.6 placement (ideal clock),"47 after 5 rounds, 58 after 10, 110 after 15",not run,,,,"0722b45 at eight threads on the placed views of bank_route_32; south band 60.48 um and north band 77.76 um; overflow at the east end of the tag macro row (x 148 to 170 um), most at the state macro's lower east corner; tree stage not usable on placed views (bank insertion read as 1353 ps)"
slice_route_38,6 final,-180.3 extracted (flow); -116.2 global route after repair; -281.6 before; -102.9 tree stage; -27.6 placement,-48.4 extracted (flow); -12.7 global route after repair,-11.7 FF extracted (flow); +15.0 global route after repair; -21.9 before; +15.0 tree stage (6838 hold and 1321 scan-input buffers),"0 after 28 rounds (3 after 5, 10 and 15 rounds); 0 after 3 rounds for the placement alone","0 after detailed route (1 h 07 min at six threads, 12.7 GB); 0 antenna violations",,,,"flow of a3b234e (south band 51.84 um, north band 86.4 um, antenna repair after detailed routing only) at eight threads on the tree views of bank_route_32; stage 57 min, 4.85 GB; 8201 hold buffers (6.6% of cell area), SLVT 15.7%; picture runs/l2c_slice_route_38.png"
bank_route_32,"6 final, after the swap ECO, and routed views","-10.4 routed after the swap ECO (flow extraction, 16 endpoints); -13.4 global route stage end",-0.125 routed after the swap ECO,-1.0 routed after the swap ECO; +9.4 global route stage end,0,"0 after the router's passes, 0 antenna violations",,,,"bank_route_31 built again in an empty build folder from the sources of 0722b45 (eight threads, detailed route at six): the same figures at every stage and the same 334 threshold swaps; detailed route 1 h 44 min, 38.0 GB; its placed, tree and routed views feed slice_place_37, slice_route_38 and slice_route_39"
slice_route_39,"6 final, then make signoff to its sign-off runs",-222.8 global route after repair; -301.5 before; -128.8 tree stage; -55.8 placement,-7.07 global route after repair,+15.0 global route after repair (504 buffers); -47.9 before; +15.0 tree stage (6570 hold and 1140 scan-input buffers),"0 after 25 rounds (2, 1, 3, 3, 1 after 5 to 25 rounds)","0 after the router's passes (1 h 15 min at six threads, 12.8 GB), 0 antenna violations; sign-off drc in progress at this record",,,,"flow of a3b234e at eight threads on the routed views of bank_route_32, in that bank's build folder, as make signoff builds it (make signoff from a worktree of d1cbdcb); global route stage 50 min, 4.88 GB; top flops 452.4 to 538.1 ps at SS on global routes; sign-off: setup -191.0 ps at SS (1,465 endpoints), -30.5 ps at TT, hold met; 1,741 slew pins at SS; 90 feed-buffer supply pins on no net; picture runs/l2c_slice_route_39.png"
bank_route_33,5_1 global route (stopped there),-63.1 global route after repair (TNS -8.23); -12.9 tree stage; -72.3 placement,-8.23 global route after repair; -0.31 tree stage; -21.8 placement,"+7.8 global route after repair (10,188 hold buffers, 4.9%); +9.9 tree stage (7,405 hold buffers)",0,not run,,52.83 start,,"the bank of a198c2c (a write slot back at its last message, compressor that follows the merge) in its own build folder at eight threads, as a probe of the changed bank; worst paths from the read claim register rotate_read_busy through a 176.8 ps BUFx2 and the rotation into the decompressor's line register (delta_q), 50 ps worse than bank_route_31 at the same stage"
bank_place_34,3 placement (stopped in the clock stage),-95.6 placement,-17.0 placement,,,not run,,52.83 start,,"the RTL of 9b65a53 with one copy of the read claim for each of the rotation's 16 select groups (plain flops, merged back by the flat synthesis), eight threads, own build folder; worst start rotate_write_state, 548 endpoints into the decompressor's line register"
bank_route_35,5_1 global route (stopped there),-16.3 global route after repair; -18.7 tree stage; -16.3 placement,-0.55 global route after repair; -1.05 tree stage; -0.70 placement,"+1.2 global route after repair (9,534 hold buffers, 4.6%); +7.6 tree stage",0,not run,,52.83 start,,"the RTL of 9b65a53 with one copy of each rotation select input (read claim, write valid, write and read amounts) for each of the 16 select groups, written as 96 plain flops that the flat synthesis merged back into six, eight threads, own build folder; worst start read_busy_q, 88 endpoints"
slice_place_40,"3 placement, then the tree stage",-151.9 placement; -220.9 tree stage after repair,-173.0 placement,"+15.0 tree stage (6,704 hold buffers)",,not run,,,,"flow of e280372 (crossings spread) with the arbiter RTL of 59995a9, on the views of bank_route_32, four threads; runs/slice_crossings.rst"
slice_place_41,3 placement,"-138.1 placement (own session, ideal clocks)",-63.5 placement,,,not run,,,,"flow and RTL of 062bfa6 on the views of bank_route_32, the baseline of runs 42 to 46; repair starts at -339 ps in the tag pipeline, the fill unit and the input stage"
slice_place_42,3 placement,-164.7 placement,-155.1 placement,,,not run,,,,flow of add7a2c with the arbiter RTL of 59995a9 (reverted)
slice_place_43,3 placement,-224.0 placement,-174.5 placement,,,not run,,,,flow and arbiter RTL of 9b250d3 (reverted)
slice_place_44,3 placement,-264.2 placement,-253.1 placement,,,not run,,,,"flow and arbiter RTL of 76e1eaa (reverted); u_tag_pipe synthesized to 30,763 cells with unchanged RTL"
slice_place_45,3 placement,-263.5 placement,-259.0 placement,,,not run,,,,flow of 062bfa6 with the arbiter RTL of 76e1eaa (reverted)
slice_place_46,"3 placement, global route in an own session",-131.5 placement; -181.9 global route without repair,-76.8 placement; -110.2 global route without repair,,0 after 12 extra rounds,not run,,,,"flow of a5736b2 (crossings spread, req_ready gate beside its pin) on the RTL of 062bfa6, merged in 3d8f0a2; 74 crossing-repeater pins over the slew limit, u_bank2 ret_valid crossing 53.2 ps"
bank_route_36,"6 final and ECO, then signoff run","+0.6 sign-off SS (+183.7 TT, +254.6 FF); +0.6 after the swap ECO; -4.2 global route after repair; +7.8 tree stage; +0.5 placement",0.0 sign-off; 0.0 global route after repair,"+2.3 sign-off FF (+22.8 SS, +12.5 TT); +3.5 global route after repair (9,681 hold buffers, 4.7%); +9.4 tree stage (8,559)",0,"0 after the router's passes (1 h 41 min at six threads, about 39 GB); sign-off drc and lvs pass","15,089 cells after ECO",52.90 start,"96,371","RTL of 062bfa6 (kept rotation copies) at eight threads, own build folder; sign-off SIGNOFF FAIL, 24 passed: slack met at every corner in both modes (the rows of run 32 had nothing under them), clocks open (15 pins at up to 62.6 ps at TT), electrical open (2 pins at 321.1 and 320.1 ps); runs/line_rate.rst"
slice_place_47,3 placement,"-126.5 placement (flow report, ideal clocks)",-54.9 placement,-8.8 placement,,not run,,,"45,899 at synthesis (42,086 buffers and ties aside)","RTL and flow of ff173e0 on placed views of a bank with the slot hand-over (028f254), four threads; worst rst_n into u_wb_out/wb_valid, then the tag macros' reads through E2 into from_u1, u1_way and the slot offer; runs/slice_crossings.rst"
bank_route_37,"5_2 detailed route (started, not ended at this record)",-14.4 global route after repair; -1.8 tree stage; +14.8 placement (-109.6 on the RTL of dac27d1),-0.026 global route after repair; 0.0 placement,"+9.9 global route after repair (10,543 hold buffers, 5.0%); +9.9 tree stage (9,827)",0,running,"15,475 cells at global route",52.91 start,"98,499","the bank of the present RTL (slot hand-over, image select in the rotation groups, RTL of ff173e0) with clock-gate clones over at most 14 um, eight threads, own build folder; worst at global route u_merge.fill_written to u_ctrl.msg_size (review row R82); runs/line_rate.rst"
