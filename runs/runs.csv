stage,run,commit,lanes,cells,area_um2,wns_ns,tns_ns,hold_ns,overflow,drc
synthesis,delay mapping (ABC_AREA 1; no adder map; -noabc),4eb37db-dirty,2,119111,768273,,,,,
synthesis,platform default mapping,4eb37db-dirty,2,63105,683175,,,,,
global placement,delay mapping; south strip 20 um; no setup repair,4eb37db-dirty,2,119111,961125,-1.073,-2.9,0.028,,
global placement,platform default mapping; south strip 20 um; no setup repair,4eb37db-dirty,2,63105,,-5.826,,0.066,,
global placement,delay mapping; south strip 36 um; setup repair; legalized,4eb37db-dirty,2,119111,959141,-0.028,-0.028,0.026,,
global placement,same scripts on later RTL,38c30b4-dirty,2,116563,953998,-0.185,-0.665,0.084,,
synthesis,delay mapping,38c30b4-dirty,1,106667,700070,,,,,
global placement,delay mapping; LANES 1; setup repair; legalized,38c30b4-dirty,1,106667,891546,-0.189,-0.436,0.099,,
global route,LANES 1; met1-met4 adjustments 0.6 0.45 0.2 0.15; no clock tree,0b5405d,1,106667,891546,-2.192,-141.779,0.103,386206,
synthesis,ABC delay mapping; no adder map; SRAM LEF with gate area,38bb2e7,1,91992,640278,,,,,
global placement,ABC mapping; timing-driven placement diverged (GPL-0307); plain placement kept,38bb2e7,1,91992,3676146,-0.655,-6.952,0.042,,
scan stitching,eight chains by placement; own scan-enable tree,38bb2e7,1,,3684864,-0.388,-1.704,0.025,,
clock tree,trunk to the centre; free-register tree one buffer later; 1114 hold buffers,38bb2e7,1,,3733758,-1.529,-289.206,0.092,,
global route,30 congestion passes; tree rules kept (stopped at the 6th round),38bb2e7,1,,,,,,,
global route,30 congestion passes; tree rules taken off; antenna rounds not finished,78e2587,1,,,,,,285782,
global route,5 congestion passes; no antenna repair before detailed routing,1a8d856,1,,,-4.682,-1190.904,-0.189,253797,
detailed route,two passes; 1567945 violations after the first; database lost when the stage was stopped,4132afd,1,,,,,,,1567945
global route trial,placed database; flow regions; nets over 500 pins left out,fcef335,1,,,-2.306,-223.748,0.059,177860,
global route trial,placement without regions; nets over 500 pins left out,fcef335,1,,,-9.088,-116.098,0.052,283347,
scan stitching,chain outputs gated by scan_en,fcef335,1,,,-0.287,-1.533,0.025,,
clock tree,same tree; buffers renamed,fcef335,1,,,-1.457,-275.273,0.092,,
global route,5 congestion passes,fcef335,1,,,-5.811,-1287.143,-0.216,254708,
detailed route,one pass; antenna repair skipped at 1580030 violations,fcef335,1,,,,,,,1580030
sign-off,make signoff: setup in func at slow and hold at fast with extracted parasitics; DRC count from the kit's deck,fcef335,1,101753,864499,-8.107,-3086,-0.152,,270804
synthesis,ABC speed script with the platform's adder map,a35e47b-dirty,1,56614,625081,,,,,
synthesis,ABC speed script without the adder map,a35e47b-dirty,1,63301,642671,,,,,
global placement,speed script with adder map; bank-port subtract became a ripple chain,a35e47b-dirty,1,56614,808073,-4.107,-5325.378,0.051,,
global route,speed script with adder map; clock tree by depth,a35e47b-dirty,1,56614,,-16.808,-11594.779,-0.312,245420,
global placement,speed script without adder map,a35e47b-dirty,1,63301,833997,-0.653,-3.647,0.025,,
global route,speed script without adder map; clock tree by depth,a35e47b-dirty,1,63301,,-4.636,-1947.163,-0.458,194731,
global route trial,42%; engine in one channel; stitched database without clock tree,2bde01d-dirty,1,63331,818707,-1.808,-345.444,0.088,126201,
clock tree,42%; engine in one channel; legalization failed after repair (DPL-0036),2bde01d-dirty,1,63331,,,,,,
global route,34% closure trial; tree balanced by latency; 479 hold buffers,2bde01d-dirty,1,63331,823832,-2.545,-941.531,-0.886,91837,
global route,34% closure trial; 50 congestion passes,2bde01d-dirty,1,63331,,-3.828,-2214.672,-1.262,167588,
global route,30% closure trial,2bde01d-dirty,1,63331,830103,-2.419,-1032.839,-0.332,71327,
global route,30% closure trial; north strip at 60%,2bde01d-dirty,1,63331,830296,-2.494,-547.516,-0.055,60383,
global route,30% closure trial; north strip at 60%; stream sequencers in the north strip (not kept),2bde01d-dirty,1,63331,831149,-1.960,-410.965,-0.328,61386,
global route,30% closure trial; units fenced to their macro columns; north strip at 50% (not kept),2bde01d-dirty,1,63331,840015,-2.573,-816.120,-0.418,64701,
global route,30% closure trial; south row turned so B5 to B7 port 0 faces the south strip (not kept),9002872-dirty,1,63331,834241,-1.475,-139.655,-0.299,99966,
global route,42% freeze outline; south row turned so B5 to B7 port 0 faces the south strip (not kept),9002872-dirty,1,63331,830152,-4.376,-1615.286,-0.410,196403,
global route,42% freeze outline; bank ports in the channels west of their columns (not kept),74fd084-dirty,1,63331,897821,-8.134,-1614.510,-0.070,216301,
global route,38% closure trial; bank ports in the channels west of their columns (not kept),74fd084-dirty,1,63331,906960,-1.269,-172.904,-0.139,120408,
global route,34% closure trial; bank ports in the channels west of their columns (not kept),74fd084-dirty,1,63331,912100,-1.502,-561.335,-0.028,90668,
global route,28% closure trial; bank ports in the channels west of their columns (not kept),74fd084-dirty,1,63331,928358,-1.482,,-0.063,68732,
global route,24% closure trial; bank ports in the channels west of their columns (not kept),74fd084-dirty,1,63331,937994,-2.229,,-0.128,50061,
global route,20% closure trial; bank ports in the channels west of their columns (not kept),74fd084-dirty,1,63331,954117,-1.188,,-0.155,36531,
global route,34% closure trial; bank ports in three wide channels; B1 B3 mirrored; channel buffers on the south read data,74fd084-dirty,1,63331,899491,,,,60447,
global route,30% closure trial; bank ports in three wide channels; B1 B3 mirrored; channel buffers on the south read data,74fd084-dirty,1,63331,913512,,,,42721,
global route,24% closure outline; bank ports in three wide channels; B1 B3 mirrored; channel buffers; repair on global-route parasitics,74fd084-dirty,1,63331,931654,-0.400,-5.844,-0.014,12514,
global route,24% closure trial; as above with E1 mirrored (not kept),74fd084-dirty,1,63331,931936,-1.084,-31.583,0.008,14220,
global route,20% closure trial; bank ports in three wide channels; B1 B3 mirrored; channel buffers; repair on global-route parasitics,74fd084-dirty,1,63331,946202,-1.049,-30.320,0.031,8624,
detailed route,24% closure outline; trial of four passes,a1147b9,1,63331,931654,-0.135,-1.018,-0.153,12514,12981
global route,24% closure trial; SRAM-facing registers and SRAM wrappers in the middle region (not kept),7484db3-dirty,1,63331,930498,-0.884,-14.153,-0.040,14626,
global route,28% closure trial; bank ports in three wide channels; B1 B3 mirrored; channel buffers; repair on global-route parasitics,ef7c2dc,1,63331,918262,-1.091,-15.844,-0.004,32396,
detailed route,24% closure outline; the flow's route; stopped in pass 13 with no database written,ef7c2dc,1,63331,931654,-0.400,-5.844,-0.014,12514,5638
global route,24% closure outline; 30 congestion passes on the clock-tree database of ef7c2dc (not kept),2cb1188,1,63331,931654,,,,18935,
global route,24% closure trial; repair buffers moved round the macros before each legalization (not kept),2cb1188-dirty,1,63331,945105,-2.185,-66.768,-0.010,12971,
global route,24% closure outline; adjustments 0.3 0.2 0.05 0.05; global route only on the clock-tree database of ef7c2dc (not kept),2cb1188,1,63331,931654,,,,2643,
global route,24% closure outline; adjustments 0.2 0.1 0 0; global route only on the clock-tree database of ef7c2dc,2cb1188,1,63331,931654,,,,459,
global route,24% closure outline; adjustments 0.2 0.1 0 0; the flow's stage,b50c3cf,1,63331,932152,-0.187,-2.475,0.028,709,
global route,revision B at the 24% closure outline; adjustments 0.2 0.1 0 0,b50c3cf,1,63331,925718,-0.477,-2.502,-0.017,2082,
detailed route,24% closure outline; adjustments 0.2 0.1 0 0; the flow's route; 868 violations after pass 17 (401 after pass 15); still running at the end of the session with no database written,b50c3cf,1,63331,932152,-0.187,-2.475,0.028,709,868
global route,24% closure trial; global-route reserve 0.45 0.35 on met1 met2 in boxes over the channel-2 and channel-4 mouths (not kept),b50c3cf-dirty,1,63331,,-0.752,-8.072,0.006,4666,
detailed route,24% closure trial; cells at the eight macro corners of the channel mouths padded two sites; stopped after pass 10 (not kept),b50c3cf-dirty,1,63331,,-0.071,-0.365,0.048,670,927
global route,24% closure outline; middle region 170 um (north strip 112 um),c69af3e-dirty,1,63331,,-0.267,-6.159,0.046,693,
global route,21.7% outline (core 4819.88 x 1204.96 um); middle region 170 um; north strip 141.9 um (not kept),c69af3e-dirty,1,63331,,-0.236,-5.543,-0.006,610,
detailed route,24% closure outline; middle region 170 um; the flow's route without a pass limit; one short left from pass 27 on; stopped in pass 60 (no database),c69af3e-dirty,1,63331,,-0.267,-6.159,0.046,693,1
detailed route,"24% closure outline; middle region 170 um; the flow's route stage ending after pass 30; 1,080 nets over their antenna ratio",8aab29c,1,63331,,-0.267,-6.159,0.046,693,1
global route,revision B; middle region 170 um; cut from the middle region (140.1 um left),c69af3e-dirty,1,63331,,-0.166,-1.036,0.058,940,
global route,revision B; middle region 170 um; cut from the north strip (82 um left) (not kept),7ea5395-dirty,1,63331,,-0.173,-2.600,0.047,1678,
global route,revision B; cut half from the north strip (97 um) and half from the middle region (155 um),4ad59c5,1,63331,,-0.300,-5.685,0.055,703,
global route,revision B; cut half from the north strip and half from the middle region; channel regions held 10 um back from the macros' faces at their west edge and the west column 10 um back from column 0 (trial),4f82c23-dirty,1,63331,,-0.579,-1.762,0.021,671,
detailed route,revision B; channel regions held 10 um back from the macro faces; stopped after pass 11 (trial; 8 threads; not kept),4f82c23-dirty,1,63331,,,,,,510
eco,route stage's database; 2 nets of the short taken up; route in fresh sessions; diodes after the route (stopped),68edb34,1,63331,,,,,,2708
eco,route stage's database; nets of cells within 5 um of the short taken up too; jumpers then diodes (stopped after the diodes),1ae7822,1,63331,,,,,,0
global route,revision B from revision A's scan-inserted netlist (scan-enable tree and chains of revision A),89054f9,1,64424,,-1.465,-435.665,0.020,2974,
eco,route stage's database; nets near the short taken up; antennas reported (1076 nets),6470136,1,63331,,-0.117,-1.454,0.044,,0
global route,antenna repair on global routes of 8_groute.odb (2787 diodes; 10 nets left; trial),6470136-dirty,1,63331,,-0.257,,0.007,,
detailed route,antenna diodes on global routes (2827 diodes) before the detailed route; 183 after pass 15 (trial; 8 threads; stopped),6470136-dirty,1,63331,,-0.279,-6.318,0.023,693,183
sign-off,revision A at 24%; make signoff --record on a clean checkout; SIGNOFF OPEN (antenna 1076 nets; setup 24 endpoints; clocks; electrical; goals),16a4801,1,63331,889640,-0.121,,0.036,,0
global route,revision B from revision A's scan-inserted netlist; scan-enable tree built again on revision B's placement,ef5db1c,1,63456,,-0.243,-27.572,0.032,705,
global route,tie cell for each constant load; repair_design 20% on global-route parasitics; antenna repair 5 rounds with a 30% ratio margin (7014 diodes; stopped before the detailed route),7941135-dirty,1,63331,,,,,676,
global route,tie cell for each constant load; repair_design 20% on global-route parasitics; antenna repair 5 rounds without margin (326 jumpers; 2671 diodes; 5 nets left),7941135,1,63331,,-0.256,-4.918,0.027,705,
global route,revision B with the same stage (304 jumpers; 2687 diodes; 3 nets left),7941135,1,63456,,-0.226,-41.901,0.040,720,
detailed route,route of the repaired global route: 0 violations after pass 19 (12 threads); 190 antenna nets,7941135,1,63331,,,,,705,0
eco,clock buffers and repair_design on wire-load values (EST-0027); 13 violations left; 275 antenna nets; 1483 slew misses,fba343b,1,63331,,-9.730,-2778.593,-0.011,,13
eco,clock buffers and repair_design with placement estimates; 271 antenna nets; 1075 slew misses,ee3831e,1,63331,,-2.556,-216.818,0.050,,0
eco,clock buffers (68 registers); sizing and hold only; 195 antenna nets; 556 slew misses; kept,2dfd4f3,1,63331,,-0.721,-21.504,0.050,,0
antenna eco,373 diodes on the 195 nets left by the ECO with every other cell locked; route 0 after pass 12 (6 threads); 15 antenna nets left; 592 slew misses,c162be0,1,63331,,-0.463,-16.984,0.049,,0
sign-off,revision A at 24%; make signoff --record on a clean checkout; SIGNOFF OPEN (antenna 15 nets; setup 7 endpoints; electrical; goals; clocks pass),514ac21,1,63331,921543,-0.464,,0.048,,0
eco,driver sizing and load splitting for slew (trial on the final database of 514ac21; no route; clock nets left): 67 slew and 2 capacitance misses on estimates,d72e5ac-dirty,1,63331,,-0.094,,0.052,,
eco,driver sizing and load splitting for slew from the route stage's database; 375 nets laid again; 153 slew misses; 199 antenna nets; dropped,d72e5ac-dirty,1,63331,,-1.185,-27.856,0.049,,0
antenna eco,second round on the final database of 514ac21 with a diode at each named pin of nets that have one (trial; 3 threads); 1 antenna net left,d72e5ac-dirty,1,63331,,-0.463,-17.352,0.049,,0
clock tree,-distance_between_buffers 300 (trial on revision A's stitched database; placement estimates): 39 clock pins over 0.75 ns as before,d72e5ac-dirty,1,63331,,-0.121,,0.096,,
global route,revision B with the cut taken from the north strip and the south strip (middle region kept at 170 um; north 97 um; south 45 um); first pass only; stopped,d72e5ac-dirty,1,63456,,,,,1229,
global route,revision B with the cut taken three quarters from the north strip and a quarter from the south strip (middle region kept at 170 um),d72e5ac-dirty,1,63456,,-0.345,-109.343,0.040,728,
clock tree,repair_clock_nets -max_wire_length 1000 (trial on revision A's stitched database; placement estimates): no clock pin over 0.75 ns (39 before); 882 hold buffers (461 before),d72e5ac-dirty,1,63331,,-0.359,,0.018,,
eco,first round again (make eco; reproduces 2dfd4f3: 90 cells; 111 nets laid again); 195 antenna nets; 556 slew misses,d72e5ac,1,63331,,-0.721,-21.504,0.050,,0
eco,second round on the first round's routed database (stage eco2); 39 cells; 55 nets laid again; u_registers/net1021 planned 1 mm wide; dropped,8ed137e,1,63331,,-2.543,-37.239,0.050,,0
antenna eco,three rounds with own diodes at named pins of nets that have one (392+63+12 diodes); 1 antenna net left (net5285); 587 slew misses,2778071,1,63331,,-0.471,-17.073,0.050,,0
detailed route,revision B with the cut from the north strip (three quarters) and the south strip; 462 violations after pass 14; still running when landed,d72e5ac-dirty,1,63456,,,,,,462
sign-off,revision A at 24%; make signoff --record on a clean checkout; SIGNOFF OPEN (antenna 1 net; setup 6 endpoints; electrical 587 slew pins; goals; clocks pass),9de5ee4,1,63331,921780,-0.472,,0.048,,0
eco,"second round up to its incremental global route with the layer adjustments at 0 (trial; no route): net1021 planned near its pins (1,117 um beyond them with the adjustments); 132 nets with guides over 150 um beyond their pins",8d26f61,1,63331,,,,,,
eco,no layer adjustment in the incremental global route (trial; 8 threads); ebuf1_dout1[28] laid again round its pin row (0.011 to 0.114 pF),a9e145d-dirty,1,63331,,-0.704,-20.692,0.047,,0
eco,second round on the no-adjustment result (trial); read path worse,a9e145d-dirty,1,63331,,-0.628,-27.995,0.050,,0
eco,no layer adjustment with repair_design (trial); 2793 nets laid again; 1031 slew misses; dropped,a9e145d-dirty,1,63331,,-5.730,-277.731,0.031,,0
eco,no layer adjustment; SRAM-pin cells and nets untouched (trial),a9e145d-dirty,1,63331,,-0.408,-19.081,0.047,,0
eco,no layer adjustment; SRAM-pin cells and nets untouched; weak repeaters on failing paths sized first (trial; adopted); 554 slew misses,a9e145d-dirty,1,63331,,-0.101,-16.796,0.049,,0
antenna eco,one round with a diode at every gate of a net that has one (trial on the final database of 9de5ee4); net5285 to 0,a9e145d-dirty,1,63331,,-0.471,,,,0
global route,revision B with no rows at the four mouth corners of channels 2 and 4 (trial in a worktree); 184 overflow at channel 2's mouth,a9e145d-dirty,1,63456,,-0.263,-13.021,0.003,750,
detailed route,revision B with no rows at the mouth corners; 355 violations after pass 11 (730 after pass 9; 1228 as committed); paused,a9e145d-dirty,1,63456,,,,,,355
sign-off,revision A at 24%; make signoff --record on a clean checkout; SIGNOFF OPEN (setup 3 endpoints; electrical 640 slew pins; goals; antenna and clocks pass),7d2d5a6,1,63331,922049,-0.075,,0.044,,0
synthesis,product signs of the MAC lanes as parameters (FIXED_NEGATE),3f000f3,1,63386,641569,,,,,
global route,new netlist with the product signs as parameters (trial in a worktree),3f000f3,1,63386,,-0.106,-0.155,0.028,747,
placement,new netlist with each column's sequencers held to the middle region under it; floorplan check passes (28 middle-unit cells outside their region without),c65c328,1,63386,,-0.035,-0.399,0.056,,
eco (sizing step only),drivers of nets over their slew limit sized within their family on 7d2d5a6's extracted parasitics (no route): 81 of 95 sized; 555 to 114 slew pins; cap 6 to 3,5fb6ce5,1,63331,,-0.579,,,,
global route,revision A full run of the new netlist (sequencers held to the middle region),ddd58a2,1,63386,,-0.380,-6.156,-0.035,653,
detailed route,revision A full run of the new netlist; 30 passes; one worker at channel 4's west edge 15 to 17 min a pass,ddd58a2,1,63386,,,,,,11
global route,revision B from the new netlist; rows cut at four mouth corners and 20 um under the face,3bf255b,1,63501,,-0.226,-2.173,0.028,749,
detailed route,revision B four corners cut; stopped after pass 10 (434 of 777 at the four corners across the channels),3bf255b,1,63501,,,,,,777
placement,routability-driven global placement (trial; not adopted),d2d75e8-dirty,1,63386,,-0.053,-0.940,0.111,,
global route,routability-driven placement (trial; not adopted),d2d75e8-dirty,1,63386,,-0.093,-0.590,0.037,803,
global route,revision B rows cut at all eight mouth corners,d2d75e8,1,63501,,-0.237,-1.807,0.023,666,
clock tree,revision A; densest 20 um squares spread after the stitch (100 over 75% to 7),a1257aa,1,63386,,-0.121,-1.269,0.098,,
global route,revision A; densest squares spread after the stitch,a1257aa,1,63386,,-0.328,-3.581,-0.046,689,
eco,revision B; hold repair with the SRAM-pin cells released (route 0 violations; 324 slew pins),a1257aa,1,63501,,-0.445,-4.620,0.051,,0
detailed route,revision A; densest squares spread after the stitch (39 violations after pass 30 at bank 5's port; 11 before),a1257aa,1,63386,,,,,,39
placement,revision A; channel 4 in one part per bank port (trial; dropped),233aa14,1,63386,,-0.187,-0.548,0.073,,
clock tree,revision A; channel 4 in one part per bank port (trial; dropped),233aa14,1,63386,,-0.201,-1.569,0.100,,
global route,revision A; channel 4 in one part per bank port (trial; dropped: 3673 overflow in the first global route),233aa14,1,63386,,-0.264,-2.826,0.046,3463,
global route,revision A; densest squares spread at the stitch and again after the global-route repair (190 squares over 75% to 20),5aaff18,1,63386,,-0.379,-5.967,-0.038,744,
placement,revision B; taps along the cuts within their rows,5aaff18,1,63501,,-0.084,-1.082,0.145,,
global route,revision B; taps along the cuts within their rows; densest squares spread after the global-route repair (227 over 75% to 35),5aaff18,1,63501,,-0.319,-4.723,-0.008,852,
eco,revision B (a1257aa route); trial: incremental global route with -infinite_cap (no effect: same 16 nets grown over twice their capacitance; dropped),a1257aa,1,63501,,-0.445,-4.620,0.051,,0
detailed route,revision A; stitch spread and spread after the global-route repair (stopped after pass 10: 1647 violations; 980 at bank 5's port; dropped),5aaff18,1,63386,,,,,,1647
placement,revision A; channel 4's region drawn 300 um west over the macros (trial; bank 5's port spread over E1; dropped),d25a43b~1,1,63386,,-12.235,-1435.199,0.081,,
eco,revision B (a1257aa route); guides of nets taken up given back where they reach every pin (295 of 525; 11 nets grown over twice their capacitance; 276 slew pins),52436fc~1,1,63501,,-0.440,-3.835,0.051,,0
eco,revision B (a1257aa route); guides given back where they reach every pin within 10 um (485 of 525; 2 nets grown; 204 slew pins; 3 cap pins),52436fc,1,63501,,-0.437,-3.342,0.051,,0
global route,revision B; taps along the cuts within their rows; no spread (658 overflow),8d66a96,1,63501,,-0.221,-2.047,0.017,658,
clock tree,revision A; trial: -distance_between_buffers 500 (level-2 clk_core nets still 2.1 to 2.5 mm; latency +0.36 ns),8d66a96,1,63386,,0.021,0.000,0.100,,
eco,revision A (stitch-spread route of a1257aa's flow; 39 violations); guides kept; 288 nets at the violations taken up (stalled at 224 after pass 13; stopped),52436fc,1,63386,,,,,,224
eco,revision A (route of ddd58a2's flow; 11 violations); guides kept; 208 nets at and near the violations taken up (176 after pass 13; not ended when landed),291e1b7,1,63386,,,,,,176
eco,revision A (route of ddd58a2's flow; 11 violations); only the nets at the violations taken up in a cluster (51 nets; 208 before); route 0 violations after pass 30,364940f,1,63386,,-0.341,-3.520,0.052,,0
antenna,revision A; guides of the nets that the stage leaves alone given back (199 nets over their ratio; 12; 2; 1 after three rounds); each round's route 0 violations,141792e,1,63386,,,,,,0
eco,revision A; trial on the ECO's database: wire-buffer chains on failing paths thinned to one buffer in 500 um (65 buffers removed on 8 chains; remaining nets on placement estimates),7f640e1,1,63386,,-0.015,-0.146,,,
route,revision B (taps along the cuts within their rows); detailed route 0 violations after pass 30 (2 h 21 min at 12 threads),6ccdbeb,1,63386,,,,,658,0
eco,revision B; chains thinned (97 buffers removed in 43 groups on 14 chains); route 0 violations after pass 12,9f2dcdb,1,63386,,-0.512,-6.456,0.055,,0
antenna,revision B; 222 nets over their ratio; 15; 2; 0 after three rounds; each route 0 violations,9f2dcdb,1,63386,,-0.516,-10.730,0.024,,0
eco,revision A (route of ddd58a2's flow; 11 violations); chains thinned (157 buffers removed in 60 groups on 18 chains); route 5 violations after pass 30 (bank 5's port spot),b6b0e51,1,63386,,0.054,0.000,0.056,,5
synthesis,mended netlist (request and correction fields out of the asynchronous core reset; reports of a line made inactive discarded),de130c6,1,63062,640800,,,,,
placement,revision A on the mended netlist,de130c6,1,63062,,-0.215,-1.531,0.065,,
clock tree,revision A on the mended netlist,de130c6,1,63062,,-0.216,-0.794,0.100,,
global route,revision A on the mended netlist (665 overflow: met1 28 met2 301 met3 28 met4 308),de130c6,1,63062,,-0.230,-1.204,-0.013,665,
placement,revision B on the mended netlist,de130c6,1,,,-0.233,-1.396,0.135,,
clock tree,revision B on the mended netlist,de130c6,1,,,-0.111,-0.388,0.097,,
global route,revision B on the mended netlist (724 overflow: met1 99 met2 315 met3 123 met4 187),de130c6,1,,,-0.223,-1.652,0.030,724,
route,revision A on the mended netlist; 1 violation after the search (bank 5's port spot; 2 h 2 min at 12 threads beside revision B's route),de130c6,1,63062,,,,,665,1
eco,revision A on the mended netlist (22 chains thinned; 173 buffers removed; 1 route violation left: met1 short of a signal net to VSS in bank 5's port spot; 206 nets over their antenna ratio; 165 slew pins; 2 capacitance pins),de130c6,1,63062,,-0.181,-5.444,0.051,,1
antenna,revision A on the mended netlist; round 1 (206 nets with diodes; 14 over their ratio; route 1 violation),de130c6,1,63062,,-0.210,-8.123,-0.062,,1
antenna,revision A on the mended netlist; round 2 (2 nets over their ratio; route 1 violation; round 3 running at landing),de130c6,1,63062,,-0.214,-8.497,-0.062,,1
route,revision B on the mended netlist; first run stopped by the landing at 114 violations (after pass 21 as the second run counts passes; recorded then as pass 22); most at bank 5's port and channel 2,de130c6,1,,,,,,724,114
antenna,revision A on the mended netlist; round 3 (2 nets over their ratio; route 1 violation),de130c6,1,63062,,-0.214,-8.497,-0.062,,1
signoff,revision A on the mended netlist (68ed2e2: setup +0.035 ns slow; hold -0.061 ns typical; 1 short; 2 antenna nets; port registers 0.609 ns at slow),de130c6,1,63062,922512,0.035,,-0.061,,1
route,revision B on the mended netlist; 114 violations after pass 21 and 106 after pass 22 (still running at landing; passes 9 to 21 took 10 to 16 min each with one worker busy at channel 2 and bank 5's port),de130c6,1,,,,,,724,114
global route,revision B; every net routed again after the antenna repair (737 overflow: met1 93 met2 304 met3 116 met4 224; 8 nets with guides inside a macro; no net over bank 5's macro),8a252c7,1,,,-0.210,-1.866,0.009,737,
global route,revision A; trial in a folder of its own: every net routed again after the antenna repair (686 overflow; 2 nets with guides inside a macro),8a252c7,1,,,-0.237,-1.250,0.049,686,
route,revision B; pass limit 18 (2 h 38 min at 12 threads; 140 violations at bank 5's port and 15 at channel 2's mouth; 525 antenna nets),8a252c7,1,,,,,,737,155
eco,revision B; 1 chain thinned; 105 clock buffers; route 2 violations (met1 shorts to VDD in bank 5's port spot); net2764 planned round the macros after its buffer moved 15 um (setup -1.986 ns); 309 slew pins; 5 capacitance pins; 519 antenna nets,8a252c7,1,,,-1.986,-158.063,0.052,,2
antenna,revision B; round 1 route stopped: DRT-1231 on the pin whose net the ECO had taken up (no retry in the stage; no database),8a252c7,1,,,,,,,
eco,revision B; saved guides reach as far as legalization moved a cell (223 nets; 557 kept within the route's guides; 48 new); route 9 violations (bank 5's port; bank 6's pins; channel 2's mouth); 278 slew pins; 4 capacitance pins; 515 antenna nets,547b605,1,,,-0.490,-145.919,0.051,,9
antenna,revision B; round 1: 515 nets; 1099 diodes; route retried once (DRT-1231; net1365 taken up); 0 violations; 33 nets left,547b605,1,,,-0.506,,-0.324,,0
antenna,revision B; round 2: 182 diodes; 0 violations; 8 nets left,547b605,1,,,-0.513,,-0.325,,0
antenna,revision B; round 3: 53 diodes; 0 violations; 3 nets left,547b605,1,,,-0.514,,-0.325,,0
global route,revision A; every net routed again after the antenna repair (686 overflow; 2 nets with guides inside a macro; same figures as the trial),8a252c7,1,,,-0.237,-1.250,0.049,686,
route,revision A; 0 violations after pass 24 (1 h 54 min at 12 threads; no short in bank 5's port spot); 508 antenna nets,8a252c7,1,,,,,,686,0
eco,revision A; route 0 violations (2 nets taken up for pins without access point); setup and hold far off on its extraction; paths not yet read; 181 slew pins; 3 capacitance pins; 505 antenna nets,547b605,1,,,-1.753,-83.065,-2.109,,0
clock tree,revision A drawn again from synthesis in an empty build cache (63062 cells; scan netlist hash c962f62c as recorded; placement -0.215/-1.531),3e54c45,1,63062,,-0.216,-0.794,0.100,,
global route,revision A drawn again from synthesis in an empty build cache (686 overflow; the same figures as its earlier run),3e54c45,1,63062,,-0.237,-1.250,0.049,686,
route,revision A drawn again from synthesis in an empty build cache (0 violations after the search; 508 antenna nets; violations pass by pass as its earlier run; 4 h 0 min of routing at 12 threads against 1 h 54 min),3e54c45,1,63062,,,,,686,0
eco,revision A on the route drawn again from synthesis; SRAM-output buffers (10) and 50 um clock-buffer groups with the guides of the net left; route 0 violations; 0 clock pins over 135 ps at typical; 181 slew pins; 1 capacitance pin (u_registers/wire473); 504 antenna nets,f9a288e,1,,,-0.048,-0.564,0.056,,0
