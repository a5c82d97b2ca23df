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
