run,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,commit_note
001,sf_bank,synth,,,,,,2439,first synthesis at depth 8: 19953 cells (3096 flops) SLVT 22.0%
002,sf_bank,place,12.7,0.0,-9.8,,,2793,placed 19800 cells SLVT 15.0% utilization 49.1% hold before the tree
003,sf_frontend,synth,,,,,,3204,first synthesis: 19523 cells (6039 flops) SLVT 16.2%
004,sf_frontend,place,13.4,0.0,-7.3,,,3707,placed 19981 cells SLVT 9.8% utilization 57.0% hold before the tree
005,sf_bank,cts,-290,,,,,,stock tree: gated and free branches 155 to 400 ps apart; hold repair stopped at RSZ-0060
006,sf_slice,place,-96.3,-96.3,,,,1639,first top placement: scan chain 10 ended 200 um from its port; scan_*[11] timed on clk
007,sf_slice,place,137.2,0.0,15.4,,,1640,chain 10 rerouted north to south and scan_*[11] on clk_csr; pass-through pins down the edges: global-route probe overflow 4207
008,sf_slice,place,122.4,0.0,15.5,,,1614,pass-through pins on every M4 track of the north strip and 24 um fences: probe overflow 2294; shift hold -10.1 before the tree
009,sf_bank,synth,,,,,,,depth 4 on a copy of the RTL: 18441 cells
010,sf_bank,synth,,,,,,,depth 12 on a copy of the RTL: 21212 cells
011,sf_bank,cts,-284.9,-25510.4,-380.9,,,,stock tree at the tree report: skew 104.7 ps; ports timed from the ideal clock; macros 75 to 170 ps after the registers
012,sf_bank,cts,-12.8,-24.6,14.3,,,,M5 clock wire estimate; own macro clock buffers 50 ps ahead; SDC read again after the tree; skew 50.7 ps; 2977 hold buffers
013,sf_frontend,cts,,,,,,,skew 33.8 ps; hold repair stopped at RSZ-0060 after 4340 buffers
014,sf_frontend,cts,-6.1,-14.4,11.0,,,4544,HB delay cells for the hold pass only; skew 33.9 ps; insertion 262.2 ps; hold cells +13.3% area
015,sf_bank,cts,-2.8,-5.3,14.3,,,3170,HB delay cells for the hold pass only; skew 50.6 ps; insertion 324.0 ps; 1789 hold cells
016,sf_slice,grt,78.7,0.0,15.9,191,,1634,fresh partition views (front end 186.3 um wide); first global route in the flow: 121 at the west pass-through fence (output inverters outside it) and 63 on scan_en crossing the front end
017,sf_slice,grt,53.5,0.0,14.2,0,,1595,pass-through output inverters fenced with their flops; clk rst_n scan_en scan_*[9:8] under the front end's pins: overflow 0; placed func setup 136.5 ps
018,sf_bank,final,-28.7,-80.2,7.8,0,0,3194,routed M2 to M6 (clocks M4 to M6) with fill ahead of detailed route; sign-off FAIL: setup -28.7 ps on the S1 overlay; 7 slew pins; 3 clock pins over 60 ps; gatesim fails on the synthesized netlist too
019,sf_bank,final,22.4,0.0,17.8,0,0,3299,second ECO round on the first round's parasitics: SIGNOFF PASS (27 checks); gate-level runs pass from random starts after the bench's fixes
020,sf_frontend,final,-183.2,,13.3,0,0,4574,routed and one ECO round: SIGNOFF OPEN on slack (output setup -183.2 ps) and electrical (8 slew pins to 650 ps; 2 capacitance pins); 24 checks pass
021,sf_slice,cts,-67.9,,-48.0,,,,partition feeds of their own and chains restitched by clock arrival; hold deferred after 1300 to 1600 hold buffers overflowed global route (probe overflow 4607)
022,sf_slice,final,-112.2,,-160.5,0,0,,routed top without an ECO: SIGNOFF FAIL on slack, electrical, clocks, macros, ir (2.16%), lvs (1 short), record; equiv, crossings, gatesim, drc pass
023,sf_frontend,cts,3.4,,15.0,,,,lane registers of their own; chains restitched by leaf after the tree: 1182 hold cells
023,sf_frontend,final,3.7,0.0,10.4,0,0,4183,flavour swap alone on the routed database (33 cells): SIGNOFF PASS (28 checks)
025,sf_slice,final,72.5,0.0,-49.0,0,0,,rebuilt on the final partitions: routed without an ECO; hold at FF on 903 endpoints
025,sf_slice,eco,69.0,0.0,10.0,0,0,,clock trim and repair (1785 cells); whole top routed again on its guides: 0 markers; the trim's nets routed once the incremental route opened before the trim
026,sf_bank_b,synth,,,,,,2863,revision B patch at depth 8: 22732 cells (3547 flops)
026,sf_bank_b,place,2.0,0.0,-10.5,,,3231,placed 22359 cells SLVT 17.1% utilization 56.7% against 54%; hold before the tree
026,sf_bank_b,cts,-16.7,-37.9,-3.8,,,3645,skew 99.5 ps insertion 342.2 ps over 3547 registers; 25086 cells
026,sf_bank_b,route,-62.2,-1231.8,-23.1,0,0,3677,routed before the ECO: 54 endpoints at the end of the S1 bypass; detailed route 92 min peak 20.06 GB; first ECO round repaired to +25.2 ps and hold +5.2 ps before its route
027,sf_slice,eco,24.2,0.0,15.0,3130,,,second ECO round on run 025's top: new nets estimated from placement; incremental global route stopped after 72 min; fresh global route 3130 overflows; bounded route left 1 mm detours; sign-off FAIL (1078 slew pins; IR 2.74%); not kept
028,sf_slice,eco,81.8,0.0,-25.0,0,0,,one ECO round from the routed base with added nets estimated from placement (1391 cells): setup met; hold -25.0 ps at FF on 21 west pass-through inputs; 33 slew pins; IR and LVS pass
029,sf_bank_b,eco,-114.5,-1104.6,-3.9,0,0,,first ECO round routed with 0 markers; its extracted parasitics read -114.5 ps on 20 endpoints; second round repaired to +25.1 ps in the flow but its route held 523 markers and stopped when eco_route.tcl was edited during the run
030,sf_bank,eco3,-7.1,-9.2,17.0,0,0,,rebuilt from an empty build folder on the machine's flow: second rerouted ECO round read +25.3 ps and routed -78.2 ps; a flavour round (50 cells) left -7.1 ps on 2 endpoints and 4 slew pins at 335.6 ps; sign-off FAIL (slack electrical record)
030,sf_frontend,eco,3.7,0.0,10.4,0,0,,rebuilt from an empty build folder with run 023's figures (routed -30.9 ps; 33 flavour swaps); SIGNOFF PASS
030,sf_slice,eco2,-52.7,-71.2,9.1,0,0,,two ECO rounds: taps left as routed (hold met at every corner); second round split 86 nets with loads over 250 ps (slew pins 33 to 2) and made cfg_policy[1] slower (setup -52.7 ps) and rst_n (removal -19.0 ps shift); flat setup -209.8 ps; clock report 52.75 ps
030,sf_bank_b,eco,-87.5,-973.9,,0,0,,one ECO round on a fresh global and detailed route of every net (the estimated round stopped on GRT-0703 in the incremental route); sign-off FAIL (slack electrical clocks); frozen PASS
030,sf_slice,eco3,0.0,0.0,,0,0,,third ECO round (4 cells; setup repair back): sign-off --only slack,electrical: setup and hold met; removal -18.5 ps shift SS; 1 slew pin 473.0 ps; flat setup -3.9 ps and hold -17.4 ps FF; other checks not run on it
031,sf_bank,eco4,12.5,0.0,17.0,0,0,,fourth rerouted ECO round with the flow's dont-use list: the delay cell taken for a slew buffer in eco2 resized and buffered (3 cells changed); SIGNOFF PASS (29 checks) recorded
031,sf_slice,eco3,,,,0,0,,views rewritten without derates and with early fast outputs: flat hold at the partitions' pins -17.4 to +2.8 ps; flat setup -10.3 ps (bank scan input); clock arrival 42.75/47.17/50.65 ps; sign-off slack met and 2 slew pins
031,sf_slice,eco4,-162.1,,8.0,0,0,,views with inputs' arcs raised by the partitions' variation; feeds trimmed to given offsets; 20276 cells listed as changed; cfg_policy[1] driven to four banks from one buffer (72 fF) and 3 slew pins
031,sf_slice,eco5,-66.4,-120.7,9.1,0,0,,buffer chains every 40 um on long slow nets: slew met; cfg_policy[1] to the banks -66.4 ps
031,sf_slice,eco6,46.8,0.0,9.2,0,0,,spread slow loads split into groups: SIGNOFF PASS (29 checks) recorded; make targets PASS; flat setup -8.2 ps SS and hold -0.48 ps FF; clock arrival 39.66/40.04/46.23 ps
031,sf_bank_b,eco2,-87.5,-174.6,6.6,0,0,,flavour swaps only (60 cells): 68 to 14 failing endpoints
031,sf_bank_b,eco3,-88.4,,,0,0,,incremental round with new nets estimated, port buffers, dont-use: electrical met; held-request gate enable -88.4 ps (repair read +8.2 ps); port skew 56.3 ps
031,sf_bank_b,eco4,-39.0,,-12.4,0,0,,held-request gate enable taken ahead of its buffer tree (met); five clock leaves moved up the tree (port skew 56.3 to 54.0 ps); repaired on extracted parasitics with new nets unrouted (read +10.2 ps); sign-off FAIL (slack clocks record)
032,sf_slice,eco7,-10.4,-10.4,8.1,0,0,,views' setup arcs as tables over the input edge; loads split at their pins; clock trim over SS TT FF: clock report passes (FF 45.10 ps); flat setup -14.12 ps at SS
032,sf_slice,eco8,0.4,0.0,8.1,0,0,,three slow scan input drivers resized: 29 sign-off checks pass (run without --record); flat setup -5.70 ps SS and hold -0.73 ps FF
032,sf_slice,eco9,17.2,0.0,8.1,0,0,,port budgets 10 ps (setup) and 13 ps (hold) tighter in the round: SIGNOFF PASS recorded; flat +6.81/+4.89 ps; clock 40.48/38.78/45.04 ps; make targets PASS
032,sf_bank_b,eco5,-5.8,,-2.0,0,0,,leaves moved up by eco4 put back and late port branches to SLVT: port registers 41.5/42.3/44.8 ps (timing session; no sign-off run)
032,sf_bank_b,eco6,12.7,0.0,5.1,0,0,,hold cells on short setup paths stepped down and a delay cell ahead of each hold miss: SIGNOFF OPEN (clocks 45.96 ps at FF, record)
032,sf_slice_b,eco,10.5,0.0,8.2,0,0,,revision A's eco9 with one ECO round on B's eco6 views (7 cells): timing met; gatesim and rtl fail (ID register reads revision A's code)
033,sf_bank_b,eco7,12.7,0.0,5.3,0,0,,two clock delay buffers swapped to SLVT (vt round): port registers 44.45 ps at FF; SIGNOFF PASS (29 checks) recorded
033,sf_slice_b,eco,11.6,0.0,8.2,0,0,,revision A's eco9 with one ECO round on B's eco7 views and B's ID code by a 6-cell functional ECO: SIGNOFF PASS (30 checks) recorded
035,sf_bank,eco5,21.6,0.0,19.7,0,0,3294.2,one clock load-split buffer to SLVT (vt round): port skew 47.02 to 42.15 ps at SS; SIGNOFF PASS in the release run (28 checks recorded) and the working build (29)
035,sf_slice,eco9,7.6,0.0,8.7,0,0,,preview on the eco5 bank in the working build: SIGNOFF PASS (30 checks incl. DRC and LVS), not recorded
036,sf_bank_b,eco7,12.7,0.0,5.3,0,0,,current flow (preview): rounds eco5 to eco7 give netlists identical to run 033's; SIGNOFF PASS (30 checks) not recorded
036,sf_slice_b,eco,20.7,0.0,7.7,0,0,2002.1,current flow (preview): A's current eco9 top on B's eco7 views; SIGNOFF PASS (31 checks incl. DRC and LVS) not recorded
036,sf_slice,eco9,7.6,0.0,8.7,0,0,1998.8,release run (record 035; clean clone of fa33982): netlist identical to the preview's; SIGNOFF PASS (29 checks incl. DRC and LVS) recorded
037,sf_bank_b,eco7,12.7,0.0,5.3,0,0,3694.6,release 1.0 (make signoff run 035 from fa33982): rounds eco6 and eco7 identical to the preview's; SIGNOFF PASS (29 checks) recorded
037,sf_slice_b,eco,20.7,0.0,7.7,0,0,2002.1,release 1.0: netlist identical to the preview's; first sign-off FAIL on levels alone (ran beside B's bank sign-off); again: SIGNOFF PASS (30 checks incl. DRC and LVS) recorded
037,sf_slice,eco9,7.8,0.0,9.1,0,0,2000.1,after v1.0 (preview): ECO cell list renamed; rounds eco2 and eco4 change 159 and 12 cells instead of about 20400; SIGNOFF PASS (30 checks) not recorded
037,sf_slice_b,eco,16.0,0.0,8.6,0,0,2004.1,after v1.0 (preview): B's top on the renamed-list top; SIGNOFF PASS (31 checks incl. DRC and LVS) not recorded
037,sf_bank_b,place,17.2,0.0,-10.1,,,2990.3,B's patch without the write-enable multiplexers of clock-gated entry registers: 19968 cells placed at 52.5% (was 56.7%); not yet routed
039,sf_bank,base,-22.4,-138.9,-27.7,0,,,12 back-invalidation entries: 21057 cells synthesized (19948 with 8); routed base (preview and run 039 identical); after the tree -28.5 ps
039,sf_bank,eco4,6.7,0.0,15.7,0,,,preview: rounds eco to eco4 of release 1.0 (eco routed -138.3 ps); sign-off --only timing FAIL on port skew alone (event_pulse 69.8 ps at SS)
039,sf_bank,eco5,6.8,0.0,13.6,0,,,preview: fifth round drives the event_pulse leaf's split buffer one level higher; sign-off --only timing PASS (port registers 31.8 ps at SS)
039,sf_frontend,eco,0.5,0.0,12.5,0,,,credit repair: routed base -35.3 ps (31 endpoints); flavour round; sign-off FAIL on electrical (slew 359.3 ps at hint-entry clock gates' SE pins) and on the old testbench
039,sf_bank_b,grt,-173.1,,,2334,,,12 back-invalidation entries: after the tree -173.1 ps; global route GRT-0116 with 2334 overflows beside the lane pins (preview)
040,sf_bank_b,cts,3.5,,5.8,0,,,preview: chains restitched by clock leaf after the tree; 1004 delay cells (2301 before); global route of the tree database without overflow
040,sf_bank_b,base,-18.2,-129.3,3.8,0,0,,run 039's clone at b9f5e8e: routed base; flow timing func
040,sf_frontend,eco2,0.4,0.0,6.7,,0,,second round: load buffers over 300 ps and scan_out port buffers; SIGNOFF PASS (26 checks)
040,sf_bank,eco5,6.8,0.0,13.6,,0,,netlists identical to run 039's preview; SIGNOFF PASS (27 checks)
040,sf_bank_b,eco,,,,,5176,,incremental-route round: DRT-1231 three times then 5176 violations for 64 iterations; stopped
040,sf_bank_b,eco,-18.9,,-15.7,,0,,full-reroute round: 0 violations; flow timing func; needs a second round
041,sf_slice,eco9,12.1,0.0,8.7,0,0,1953.6,main: rounds eco7 to eco9 on the repaired partitions' views; SIGNOFF PASS (28 checks incl. DRC and LVS) recorded; own checks: flat clock arrival 49.41 ps at SS over 45.45 and make targets 22 of 24 (bank and front end placed utilization)
041,sf_bank_b,eco2,-5.0,-5.0,6.1,,0,,main: second round (flavour swaps on eco's parasitics then repairs; incremental route 0 markers); sign-off fails slack (s0_op_q[12]) and clocks (6 port registers over 45.45 ps)
041,sf_bank_b,eco4,-0.3,-0.3,3.5,,0,,main: third round (4 flavour swaps) and fourth (late port registers moved to leaves near the mean); sign-off fails slack alone (S0 gate enable)
041,sf_bank_b,eco5,6.6,0.0,3.5,,0,3492.0,main: fifth round (leaf 35 of the write gate to SLVT); SIGNOFF PASS (28 checks incl. frozen) recorded
041,sf_slice_b,eco,10.7,0.0,6.1,0,0,1971.4,main: A's eco9 top with one round on B's eco5 views; SIGNOFF PASS (29 checks incl. DRC and LVS) recorded; own checks: flat clock arrival 51.69 ps at SS over 45.45
042,sf_bank,place,,,,,,2895,main bab8a1e: table lines on gates of their own; placed 50.9% of 5694 um2 (was 52.2%)
042,sf_frontend,place,,,,,,3751,main bab8a1e: hint lanes on gates of their own; placed 57.7% of 6501 um2 (was 58.3%)
042,sf_bank_b,place,,,,,,3104,main bab8a1e: placed 54.5% of 5694 um2 (was 55.6%)
042,sf_bank,grt,-84.1,,-6.6,,,,main 899f32f: gate copies + buffered wires + balance; register spread at SS 35.5 ps on global-route parasitics (83.2 ps as built)
042,sf_frontend,eco2,2.0,0.0,2.7,,0,4189.5,main 7a7a68a: second round with clock-net rule taken off (0 markers); SIGNOFF PASS (26 checks) recorded; registers spread 33.0 ps SS 34.7 ps FF
042,sf_bank,route,-142.8,,-4.6,,0,,main 899f32f: routed base with the new tree flow; registers spread 39.6 ps SS 38.9 ps FF (run 039 base 80.1 ps SS); setup through a 276 ps NAND2x2 to held_op_q; ECO rounds not yet run
