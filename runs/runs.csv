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
