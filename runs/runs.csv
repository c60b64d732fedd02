run,netlist,stage reached,setup WNS ps,setup TNS ps,hold WNS ps,overflow,DRC count,cell area um2,note
shakedown-1,throw-away top (not in the repository),power grid,,,,,,,PSM-0069: rails beside the keep-out had no vias
shakedown-2,throw-away top (not in the repository),detailed placement,-117.5,-6413.6,-164.5,,,6932,3991 slew violations on the unbuffered scan enable
shakedown-3,throw-away top (not in the repository),detailed placement,-117.5,-6413.6,-160.2,,,6988,scan enable and ports buffered; no slew or capacitance violation
placed-1,RTL at commit 0431afa (TARGETS = 4),detailed placement,7.9,0.0,-160.2,,,12725,ideal clocks; hold is before the tree
first-pass,RTL at commit 96ada47 (TARGETS = 4),GDS and full sign-off,-1.5,-2.5,-219.2,0,1,13244,signoff FAIL (all fails but pending rows are listed); hold -219 ps is scan_shift SS on synchronizer D pins; func hold -13.9 ps at FF; 1 router marker (runs/first_pass.rst)
eco-1,first-pass database,post-route repair (failed),-12.6,-122.5,-13.8,,2939524,,extracted parasitics before repair; 180 cells changed; detailed route of the changed nets ended with broken connectivity and no database (runs/first_pass.rst)
eco-2,first-pass database,post-route hold repair trial (stopped),-12.7,-122.9,-13.9,,,,169 hold buffers placed with every other cell locked; the detailed router then assigned tracks to every net again and was stopped (runs/pass_2.rst)
cts-trials-2,RTL at commit bb92557 (frozen),clock tree (scratch trials),,,,,,,two tree-builder settings on the pass-2 placement; neither moves the latest arrival (runs/clock_tree_trials.rst)
pass-2,RTL at commit bb92557 (frozen),GDS and full sign-off from a clean checkout,-7.1,-7.1,-74.5,0,1,13403,"signoff FAIL only on a stale pending row; open: slack (func setup -7.1 ps at SS on 1 input path, scan_shift hold -74.5 ps on 13 scan_in paths, func hold met), clocks (pin slew at TT), routing (1 marker), rtl (runs/pass_2.rst)"
eco-3,pass-2 global-route database,in-session post-route repair trial (stopped at the repair),,,-19.0,,,,"detailed route, then scan_shift hold repair on extracted parasitics in the same session; the repair at 20 ps margin hit its 1% buffer limit (RSZ-0060) and the second detailed route never ran; own extraction put scan_in hold at -19.0 ps where sign-off finds -74.5 ps (runs/pass_2.rst)"
cts-trials-3,RTL of commit ce37b55 on the pass-2 and pass-3 placements,clock tree (scratch trials),,,,,,,"SLVT trees (T4-T6), leaf-sink limit (L30), small gated subtrees rebuilt one level deep (R1, R2): latest clk_core arrival at SS 407.6 to 330.7 ps at the tree stage (runs/closure.rst)"
pass-3,RTL of commit ce37b55 (flow of 890dd2c),GDS and full sign-off from a clean checkout,-1.9,-1.9,-13.0,0,0,13469,"signoff FAIL on electrical (slew 321.4 ps on 6 pins) and a stale routing row; open: slack (func setup -1.9 ps SS, func hold -4.7 ps FF, scan_shift hold -13.0 ps on play_sync), clocks (TT pin slew 72.2 ps, host port skew 52.4 ps), rtl (tool); clk_core latest arrival 357.3 ps (runs/pass_3.rst)"
eco-4,pass-2 routed database,post-route hold ECO trial (stopped in detailed routing),,,-74.5,,220,,"15 delay cells on the failing scan_shift end pins with the sign-off's own extraction and clock-gate views (-74.54 ps before, +0.8 ps after on unrouted new nets); incremental global route kept 97,192 of 97,206 nets; detailed route stopped in its third pass with DRT-1231 on an untouched net, 220 violations left; a second try was killed for memory (runs/closure.rst)"
pass-4,RTL of commit ce37b55 (flow of 3bdb417),GDS and full sign-off from a clean checkout,23.5,0,-7.5,0,0,13363,"signoff FAIL on electrical (slew 337.4 ps at FF on 41 pins of one net); open: slack (scan_shift hold -7.5 ps on 6 synchronizer paths; func met at every corner), clocks (TT pin slew 140.5 ps on 24 pins), rtl (tool); clk_core latest arrival 314.5 ps; own scripts pass (runs/pass_4.rst)"
eco-5,pass-4 routed database,post-route ECO trial (stopped in detailed routing),,,-7.5,,228,,"wires of untouched nets kept: 35 clock pins moved, net6453 sized and split, 21 delay cells, 496 nets without wires; router passes of 14 min each (1,642 then 228 violations, 32.2 GB), then DRT-1231 on an untouched net after 32 minutes; the retry was stopped and the ECO route now starts from the guides with every wire removed (runs/closure.rst)"
release-1.0,RTL of commit ce37b55 (flow of 81aa476),GDS and full sign-off from a clean checkout with the post-route ECO,11.3,0,3.8,0,0,13395.8,"SIGNOFF OPEN: 26 checks pass, rtl open (tool); scan_shift hold +9.0 ps at SS, clock pin slew 58.0 ps at TT, worst slew 275.7 ps; ECO: 6 cells sized, 1 net split, 1 clock pin moved, 4 leaves split, 126 delay cells, detailed route 45 min; clk_core latest arrival 312.1 ps; own scripts pass after the offset table rewrite (runs/release_1_0.rst)"
release-1.1,RTL of commit 8bd2ef8 with the playback realignment (flow of 57d4ef5),GDS and full sign-off from a clean checkout with the post-route ECO,26.1,0,6.2,0,0,13417.9,"SIGNOFF OPEN: 26 checks pass, rtl open (tool); scan_shift hold +9.7 ps at SS, clock pin slew 51.6 ps at TT, worst slew 304.9 ps, clk_core port skew 26.9 ps; third ECO: 88 delay cells, 5 sized, 1 net split, 20 clock pins moved, 1 leaf split into one group of 7, detailed route 52 min; the second ECO (flow of 2e86bc3) had left hold -0.08 ps, port skew 48.7 ps and a 361.2 ps slew; mutants all 100%, control 85%; own scripts pass after the offset table rewrite (runs/release_1_1.rst)"
eco-trial-1.2,RTL and flow of commit cc6888e to detailed route (ECO of the flow of 98a2c0e),detailed route and post-route ECO trial (no fill or sign-off),24.2,0,4.9,0,0,,"first detailed route 69 min, 0 violations; ECO in both modes at three corners: 159 + 2 delay cells, 7 sized, 1 net split, 10 clock pins moved, 7 clock buffers; 350 touched nets routed with every other wire kept in 45.9 min (804, 189, 181, 4, 0 violations, no DRT-1231), 74 untouched nets routed again by the repair passes; the ECO table failed on clock pin slew 80.5 ps at TT (runs/eco_two_modes.rst)"
eco-trial-1.2b,the same routed database (ECO of the flow of 4a1c9e5),post-route ECO trial (no fill or sign-off),24.2,0,4.9,0,0,,"gated clock leaves taken into the clock pin repair: 161 + 2 delay cells, 9 clock buffers on 7 leaves; 357 touched nets routed with every other wire kept in 31.0 min (no DRT-1231), 74 untouched nets routed again; the ECO table failed on clock pin slew 70.5 ps at TT on 6 pins of clknet_leaf_210 (runs/eco_two_modes.rst)"
release-1.2,RTL and flow of commit 588cc54,GDS and full sign-off from a clean checkout with the post-route ECO,31.0,0,6.1,0,0,13439.6,"SIGNOFF FAIL: routing, lvs and parasitics on 14 ECO delay cell nets left open (no global route guide, skipped by the detailed router); rtl open (tool, 657 registers); 23 checks pass; first detailed route 67 min, 0 violations; ECO: 143 delay cells, 8 sized, 2 nets split, 12 clock pins moved, 2 clock buffers, 308 touched nets routed with every other wire kept (38.1 min after one DRT-1231 stop), ECO table PASS with clock pin slew 54.0 ps at TT; two syntheses byte-identical (runs/release_1_2.rst)"
release-1.2b,RTL of commit 588cc54 with the ECO of d007ea6 (commit 9c1fb43),"post-route ECO again on release-1.2's routed database, fill, GDS and the sign-off command",29.3,0,9.6,0,0,13440,"SIGNOFF OPEN: 26 checks pass, rtl open (tool, 657 registers); not a clean checkout: every stage to the routed database is release-1.2's (same content stamps); ECO: 8 touched clock leaves, none over 58 ps on their global routes; hold in passes (142, 3, 0 end pins), 145 + 2 delay cells; 15 touched nets given guides; 313 touched nets routed in 30.4 min after one DRT-1231 stop on the same untouched net, 0 violations, no net left open; ECO table PASS, clock pin slew 54.0 ps at TT (runs/release_1_2.rst)"
play-start-1,RTL and flow of commit 4148307 (the playback-start mends of DR-28 to DR-30),global route; stopped in the first detailed route,-54.4,-1076.5,13.4,0,,,"setup missed on playback_fifo.read_gray_sync_reg[4] to host.beats_reg[30] through the playback gate's window (-39.7 ps after the clock trees, -54.4 ps after repair at global route); stopped at 11:09 UTC; the window base is registered in commit edb957f, design review DR-31 (runs/release_1_2.rst)"
release-1.2c,RTL and flow of commit edb957f (playback-start mends of DR-28 to DR-31),"GDS, full sign-off and hand-off from a clean checkout with the post-route ECO",22.7,0,7.6,0,0,13513.4,"SIGNOFF FAIL: clocks, clk_core port skew 47.3 ps at SS (at most 44.4) on 2 of 83 host port registers that the ECO put behind a clock split buffer (mended in the ECO of commits c8c247d and 050c1c4, not yet laid out); rtl open (tool, 706 registers); 25 checks pass; first detailed route 60 min, 0 violations; ECO: 192 delay cells, 7 resized, 29 clock pins moved, 8 clock buffers, 412 touched nets routed with every other wire kept (32.4 min after one DRT-1231 stop on untouched net9518); ECO table PASS; handoff-check PASS (runs/release_1_2.rst)"
release-1.3,RTL of commit 8199615 (DR-32 with the playback-start mends of DR-28 to DR-31) and the ECO route of commit 078b7c2,"GDS, full sign-off and hand-off from a clean checkout with the post-route ECO",41.3,0,4.8,0,0,13490.4,"SIGNOFF OPEN: 26 checks pass, rtl open (tool, 651 of 10,394 registers); clk_core port skew 13.5 ps at SS (at most 44.4); detailed route 66 min, 0 violations; ECO: 118 delay cells, 1 resized, 17 clock pins moved, 9 clock buffers, 255 touched nets; ECO route with wires kept stopped three times with DRT-1231 on untouched scan enable nets (commit 8199615), then routed 490 nets with every scan enable net from its guide in 42.6 min, 0 violations (commit 078b7c2); ECO table PASS; handoff-check PASS (runs/release_1_3.rst)"
