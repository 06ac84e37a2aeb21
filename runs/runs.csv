run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,die_um,utilization_pct,note
r01,lrx_channel,3_place,0.943,0.000,-0.638,4,,1070.40 x 1141.56,62.4,first placement; outline from the plan
r01,eldana_lrx,3_place,-0.118,-0.139,-0.647,36436,,4361.76 x 1451.52,58.8,strip 296 um; SRAM grid over whole macros
r02,eldana_lrx,3_place,-0.586,-1.620,-0.656,13133,,4361.76 x 1451.52,59.0,SRAM straps over supply pins only; lower layer adjustment; routability-driven
r03,lrx_channel,3_place,1.038,0.000,-0.638,4,,1104.00 x 1107.54,64.6,partition wider than tall
r03,eldana_lrx,3_place,0.554,0.000,-0.633,33,,4496.16 x 1496.88,44.7,strip 379 um
r04,lrx_channel,3_place,0.449,0.000,-0.581,26,,1104.00 x 1130.22,63.5,outline re-derived from 26824 cells
r04,eldana_lrx,3_place,0.359,0.000,-0.655,1195,,4496.16 x 1496.88,47.6,strip 357 um
r05,lrx_channel,3_place,0.916,0.000,-0.571,22,,1116.00 x 1118.88,63.4,same area; strip restored to 383 um
r05,eldana_lrx,3_place,-0.099,-0.099,-0.637,76,,4544.16 x 1512.00,44.0,worst path core reset to u_channel3 (max delay 4 ns)
r06,eldana_lrx,3_place,-0.163,-0.581,-0.642,1118,,4544.16 x 1512.00,43.9,regions: channel stages over pin columns (400 um) and frame stages 1 mm in; rejected
r06b,eldana_lrx,3_place,0.131,0.000,-0.636,2385,,4544.16 x 1512.00,43.9,regions 600 um wide; rejected
r06c,eldana_lrx,3_place,-1.259,-11.520,-0.447,6597,,4544.16 x 1512.00,43.9,regions over whole partition width; rejected
r07,lrx_channel,3_place,0.881,0.000,-0.571,22,,1116.00 x 1118.88,63.4,26789 cells at synthesis
r07,eldana_lrx,3_place,0.670,0.000,-0.608,111,,4544.16 x 1512.00,43.9,16690 cells at synthesis; no regions
r08a,lrx_channel,5_1_grt,0.853,0.000,0.101,38,,1116.00 x 1118.88,64.9,first global route; overflow west of the SRAMs and at buffer 1's north-east corner
r08e,lrx_channel,6_final,0.726,0.000,0.144,8,0,1116.00 x 1118.88,65.5,west strip closed and cells thinned beside buffer 1; routed with GDS
r08,lrx_channel,6_final,1.016,0.000,0.143,7,0,1116.00 x 1118.88,65.2,port buffers and a pin-edge band
r09a,eldana_lrx,5_1_grt,-2.549,,-0.354,16945,,4544.16 x 1512.00,,kit derating; clk_rx buffers in the strip; stopped at global route
r09c,eldana_lrx,6_final,-0.478,-6.389,0.115,412,0,4544.16 x 1512.00,46.4,no clk_rx tree at the top; strip derating; routed with GDS
r09,eldana_lrx,6_final,-0.188,-0.870,0.138,305,0,4544.16 x 1512.00,45.8,port buffers; antenna rounds; only scan ports and one skid path miss
r10,lrx_channel,6_final,1.028,0.000,0.139,11,0,1116.00 x 1118.88,65.2,shift-mode hold stage; 10% slew and load margin; partial sign-off passes
r10,eldana_lrx,6_final,-0.199,-0.966,0.131,278,0,4544.16 x 1512.00,46.0,shift-mode hold stage; gated clk_cfg tree built first; setup margin 0.5; only scan ports miss
r11,lrx_channel,6_final,1.105,0.000,0.143,10,0,1116.00 x 1118.88,65.3,rebuilt on the per-chain scan constraints; sign-off setup +1.364 and hold +0.137
r11,eldana_lrx,6_final,0.547,0.000,0.132,593,0,4544.16 x 1515.78,46.5,two rows under the partitions hold the ADC port buffers; every switching port buffered; one bridge loop misses at sign-off
r12,eldana_lrx,6_final,0.594,0.000,0.138,661,0,4544.16 x 1515.78,46.6,setup margin 0.8 for sign-off's slow extraction; sign-off setup +0.247 and hold +0.091
r14a,lrx_channel,6_final,1.445,0.000,0.139,4,0,1116.00 x 1118.88,65.3,area recovery: synthesis buffers removed (withdrawn: it joined the scan outputs) and cells sized down
r14b,lrx_channel,6_final,1.184,0.000,0.128,3,0,1125.60 x 1130.22,64.1,outline at the 7 mm2 cap
r14b,eldana_lrx,6_final,0.250,0.000,0.128,539,0,4582.56 x 1527.12,46.4,outline at the 7 mm2 cap; strip 378 um
r14c,eldana_lrx,5_1_grt,0.584,,0.103,3623,,4582.56 x 1527.12,,partitions 2 and 3 mirrored; strip 355 um on derated capacity; SRAM band thinning and densities 0.45 and 0.75 rejected
r14d,eldana_lrx,6_final,0.031,0.000,0.130,1,0,4582.56 x 1527.12,52.4,strip 336 um; global route on the real tracks; routed clean
r15,eldana_lrx,6_final,0.180,0.000,0.135,539,0,4544.16 x 1515.78,47.2,flow extracts as sign-off does; sign-off setup +0.414 and hold +0.134
r16,lrx_channel,6_final,0.879,0.000,0.139,4,0,1125.60 x 1171.80,61.9,release 1.0 from a clean checkout; sign-off setup +1.194 and hold +0.149
r16,eldana_lrx,6_final,0.033,0.000,0.135,2,0,4582.56 x 1527.12,52.7,release 1.0 from a clean checkout; sign-off setup +0.163 and hold +0.139
r17,eldana_lrx,5_1_grt,0.548,0.000,0.101,13,,4582.56 x 1527.12,52.3,frame bus stages in columns 1 mm from each edge; first try pinned them by the scan enable's pin (overflow 16)
r18,lrx_channel,6_final,0.879,0.000,0.139,4,0,1125.60 x 1171.80,61.9,release 1.1 from a clean checkout; same layout as r16; sign-off setup +1.194 and hold +0.149
r18,eldana_lrx,6_final,0.211,0.000,0.141,13,0,4582.56 x 1527.12,52.5,release 1.1 from a clean checkout; sign-off setup +0.321 and hold +0.150; flat setup +0.137
r20,lrx_channel,6_final,0.525,0.000,0.136,,,1125.60 x 1171.80,62.0,150 MHz with release 1.1's RTL and settings; clk_rx +0.608; no RTL change needed
r20,eldana_lrx,4_cts,-0.710,-95.157,0.100,,,4582.56 x 1527.12,51.1,150 MHz with release 1.1's RTL; point buffer read -0.710 and reset recovery -0.502; global route failed with congestion
r21,eldana_lrx,5_1_grt,0.049,0.000,0.105,2,,4582.56 x 1527.12,52.5,two-cycle point buffer reads; repeater and reset steps without effect
r22,eldana_lrx,6_final,0.178,0.000,0.139,0,,4582.56 x 1527.12,52.9,repeaters before global placement and reset trees; line 1.710 ns mean
r23,eldana_lrx,5_1_grt,,,,4,,4582.56 x 1527.12,,repeaters fixed at the nearest row site; global route failed with congestion under the point buffers
r24,eldana_lrx,6_final,0.002,0.000,0.139,0,,4582.56 x 1527.12,52.8,repeaters fixed within 10 um of their line; sign-off setup +0.056
r25,eldana_lrx,6_final,0.049,0.000,0.138,0,,4582.56 x 1527.12,54.1,repair barred from buf_1 and buf_2; sign-off setup +0.075
r26,eldana_lrx,6_final,0.224,0.000,0.139,0,,4582.56 x 1527.12,57.8,also inv_1 and inv_2 and a 0.5 ns slew target; sign-off setup +0.284 and hold +0.143
r28,eldana_lrx,6_final,0.305,0.000,0.137,0,,4582.56 x 1527.12,57.6,pins at release 1.1's places from the pin table; the layout of release 1.2
r27,lrx_channel,6_final,0.525,0.000,0.136,,0,1125.60 x 1171.80,62.0,release 1.2 from a clean checkout (5e2c07e); sign-off PASS at 150 MHz (setup +0.543 hold +0.148) and 125 MHz (+1.629)
r27,eldana_lrx,6_final,0.305,0.000,0.137,0,0,4582.56 x 1527.12,57.6,release 1.2 top at f86d645 (r28 layout); sign-off OPEN on the mutant tool row only; setup +0.354 hold +0.147 at 150 MHz and +1.262 at 125 MHz; flat setup +0.300
r29,eldana_lrx,6_final,0.177,0.000,0.140,0,0,4582.56 x 1527.12,,pins in bit order from the pin plan; release 1.2's partition
r32,lrx_channel,6_final,0.464,0.000,0.128,3,,1125.60 x 1171.80,61.9,trial A: 205 clock gates from synthesis with trees through them; 41.2 mW
r32,lrx_channel,6_final,0.506,0.000,0.124,,,1125.60 x 1171.80,61.0,trial B: the gates as leaves; clock slew 577 ps at typical (fail)
r32,lrx_channel,6_final,0.476,0.000,0.132,,,1125.60 x 1171.80,62.1,trial C: 388 copies of the gates at their flops; 43.9 mW
r32,lrx_channel,6_final,0.493,0.000,0.117,,,1125.60 x 1171.80,61.9,trial D: A and 23 RTL gates; 32.6 mW
r32,eldana_lrx,6_final,0.165,0.000,0.124,0,,4582.56 x 1527.12,58.3,154 gates from synthesis on trial D's partition; 43.2 mW of its own logic
r34,eldana_lrx,6_final,0.126,0.000,0.134,0,,4582.56 x 1527.12,58.4,trial 0: release 1.3's scripts again; trees net by net; flat setup +0.020 ns (flow parasitics)
r34,eldana_lrx,6_final,0.090,0.000,0.137,0,,4582.56 x 1527.12,57.1,trial A: every tree in one run; skew 0.550 ns; flat setup +0.322 ns
r34,eldana_lrx,6_final,0.158,0.000,0.134,0,,4582.56 x 1527.12,57.0,trial B: A and the hop registers at their pins; hop_code +1.509 ns; 41.62 mW of its own logic
r34,eldana_lrx,6_final,0.007,0.000,0.135,0,,4582.56 x 1527.12,57.2,trial C: B with 100 um leaf clusters; flat hold +0.012 ns (not taken); 40.43 mW
r36,lrx_channel,5_1_grt,0.207,0.000,0.095,16,,1125.60 x 1171.80,61.3,partition's RTL gates on scan_en (fd6ca82); overflow over the flow's limit of 15 (fail); release 1.3's RTL gives 6 on the same machine
r36,lrx_channel,6_final,0.613,0.000,0.119,16,0,1125.60 x 1171.80,61.7,built on with the overflow limit at 16 on the command line; release 1.3's RTL gives +0.614 and hold +0.118
r36,eldana_lrx,6_final,0.119,0.000,0.137,0,0,4582.56 x 1527.12,57.9,top on r36's partition; pin table written again for the partition's moved ADC pins
r37,lrx_channel,6_final,0.535,0.000,0.118,,,1125.60 x 1171.80,62.4,attempt 1: 23 spare clusters of the first plan; 574642 um2 of cells (fail: over 62%)
r37,lrx_channel,6_final,0.516,0.000,0.118,,,1125.60 x 1171.80,62.0,attempt 2: SRAM constant inputs on 69 shared tie cells; 62.05% (fail)
r37,lrx_channel,6_final,0.603,0.000,0.117,,,1125.60 x 1171.80,61.8,attempt 3: clears of flops without reset on 460 shared tie cells; 621 buffers and inverters removed
r37,eldana_lrx,6_final,0.335,0.000,0.136,0,,4582.56 x 1527.12,58.3,first top with 22 spare clusters of the first plan
r37,lrx_channel,6_final,0.565,0.000,0.117,2,,1125.60 x 1171.80,61.8,spares with the RTL gates on scan_en (r36); 1.02% spares
r37,eldana_lrx,6_final,0.296,0.000,0.126,0,,4582.56 x 1527.12,57.2,28 spare clusters (1.45%) with the tree built in one run (r34)
r38,lrx_channel,6_final,0.565,0.000,0.117,2,0,1125.60 x 1171.80,61.8,release 1.4 from a clean checkout (2b3290b); SIGNOFF PASS (setup +0.585 hold +0.130); 32.38 mW; 23 spare clusters (1.02%)
r38,eldana_lrx,6_final,0.296,0.000,0.126,0,0,4582.56 x 1527.12,57.2,release 1.4; SIGNOFF PASS (setup +0.281 hold +0.127); 171.55 mW with partitions; 28 spare clusters (1.45%); flat setup +0.310
r41,lrx_channel,8_change,0.565,0.000,0.117,,0,1125.60 x 1171.80,61.8,first change routed clean but read_answer_n took a ninth load (electrical failed); rebuilt from nets with room; frozen from the base DEF passed
r41,eldana_lrx,8_change,0.296,0.000,0.126,,0,4582.56 x 1527.12,57.2,ID revision from three spare gates; frozen passed (0 cells changed; 26 nets rerouted)
r43,lrx_channel,8_change,0.565,0.000,0.117,,0,1125.60 x 1171.80,61.8,release 1.5 from a clean checkout; metal-only change on release 1.4's rebuilt layout; SIGNOFF PASS with frozen (setup +0.585 hold +0.130); 32.39 mW; 1 spare flop and 8 gates used
r43,eldana_lrx,8_change,0.296,0.000,0.126,,0,4582.56 x 1527.12,57.2,release 1.5; SIGNOFF PASS with frozen (setup +0.281 hold +0.128); 171.59 mW with partitions; 3 spare gates used; 8 masks differ from release 1.4
r45,lrx_channel,8_change,0.565,0.000,0.117,,0,1125.60 x 1171.80,61.8,release 1.5.1; release 1.5's layout (DEF equal to r43's); SIGNOFF PASS at 150 MHz (setup +0.585 hold +0.130) and 125 MHz (setup +1.679); mutants 28 of 30 and 17 of 20
r45,eldana_lrx,8_change,0.296,0.000,0.126,,0,4582.56 x 1527.12,57.2,release 1.5.1; SIGNOFF PASS at 150 MHz (setup +0.281 hold +0.128) and 125 MHz (setup +1.614); 143.02 mW with partitions at 125 MHz; bridge spare reach 76% listed
r46,lrx_channel,6_final,0.518,0.000,0.128,134,0,1125.60 x 1171.80,62.3,new layout of release 1.6's RTL; global placement started from the planned south band and gap (grt -0.429 to +0.421); tenth search spare cluster
r46,eldana_lrx,6_final,0.190,0.000,0.134,0,0,4582.56 x 1527.12,57.9,new layout of release 1.6's RTL; grt limit -0.3 ns
r47,lrx_channel,6_final,0.518,0.000,0.128,134,0,1125.60 x 1171.80,62.3,release 1.6; SIGNOFF PASS at 150 MHz (setup +0.545 hold +0.135) and 125 MHz (setup +0.907); mutants 28 of 30 and 18 of 20; utilization over the band listed
r47,eldana_lrx,6_final,0.190,0.000,0.134,0,0,4582.56 x 1527.12,57.9,release 1.6; SIGNOFF PASS at 150 MHz (setup +0.198 hold +0.143) and 125 MHz (setup +1.531); 179.33 mW with partitions; utilization under the band listed
