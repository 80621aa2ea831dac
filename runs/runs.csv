run,date,commit,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC count,cell area um2,cells,note
standin,2026-12-25,before ef88094 (RTL not yet committed),place,,,,,,18518,135865,first netlist placed (build/flow/real); timing reports not kept; placer's own estimate -0.059 ns
place-66873c7,2026-12-25,66873c7,place,-0.0672,-0.7707,0.0087,371,,18546,133331,functional constraints in synthesis and repair; layout tool timing; overflow of a trial global route
cts-trial,2026-12-25,before 66873c7 (RTL not yet committed),cts,0.0196,0.0000,0.0100,,,18471,132496,functional constraints; placed -0.0125 ns; layout tool estimate from placement parasitics
place-flow-sdc,2026-12-25,8d68f35,place,-0.0773,-4.0967,0.0078,,,18358,129871,flow constraints; func by OpenROAD from the DEF; capture -0.0773 ns (before: about -0.9)
cts-apb-ports,2026-12-25,8d68f35 with the RTL fixes uncommitted,cts,-0.2741,-35.6991,0.0034,,,18730,133153,flow constraints before the APB port cut; repair table of the layout tool
place-3a3dc0e,2026-12-25,3a3dc0e,place,-0.0405,-0.2525,0.0016,,,18869,133993,flow constraints; func by OpenROAD from the DEF
grt-3a3dc0e,2026-12-25,3a3dc0e,global route,0.0226,0.0000,0.0101,716,,18869,133993,flow constraints with the APB port cut; layout tool timing with global-route parasitics; tree before repair -0.238 ns; not routed in detail
synth-lanes6,2026-12-25,before ef88094 (RTL not yet committed),synthesis,,,,,,,135897,unit boundaries kept to count cells by unit; LANES stays 6
grt-channels,2026-12-25,3121197 with flow changes,global route,-0.0440,-18.1110,0.0051,684,,38561,133993,soft blockages over the memory channels; about 380 failing endpoints are scan_en into pclk copies (no mode has them); layout tool timing
grt-density,2026-12-25,3121197 with flow changes,global route,-0.0811,-47.0797,0.0057,457,,38969,133993,channels and placement density 0.55; same false scan_en paths; tree later by 35 to 50 ps
grt-pclk-cut,2026-12-25,3121197 with flow changes,global route,-0.0408,-0.5193,0.0100,449,,38700,133993,flow constraints cut scan_en scan_in bist_mode to pclk; 8937 hold buffers
grt-tree-bound,2026-12-25,3121197 with flow changes,global route,-0.0484,-0.3954,0.0103,380,,38580,133993,tree skew bounded to 55 ps; failing ends are APB port paths of capture (APB branch 130 ps early); 7824 hold buffers
grt-apb-tree,2026-12-25,3121197 with flow changes,global route,0.0119,0.0000,0.0102,48,,38378,133993,APB tree before the main tree and 15% reserve on M4-M7; 5391 hold buffers
grt-place-aim,2026-12-25,3121197 with flow changes,global route,0.0143,0.0000,0.0101,33,,38489,133993,placer swelling aimed at 90%; over-full share 0.9%; 5899 hold buffers
route-afd8e97,2026-12-25,afd8e97 with flow changes,final,0.0226,0.0000,0.0082,80,0,38296,133553,routed and GDS; sign-off slack electrical placement routing passed (setup +0.033 hold +0.0068 ns in the mode files); layout tool timing on extracted parasitics (flow constraints); overflow at global route with free tracks; 5042 hold buffers
route-8ccfc8d,2026-12-25,8ccfc8d,final,0.0242,0.0000,,70,0,38126,133910,frozen RTL routed to GDS by make final (8 threads); layout tool timing with extracted parasitics (flow constraints); whole sign-off run on this layout in build/signoff/bas
signoff-62ca0db,2026-12-25,62ca0db,final (make signoff from empty),0.0372,0.0000,0.0106,48,0,21623,129385,SIGNOFF PASS 28 checks; own checks; 354 hold buffers (32 on scan shift); global-route overflow 48 with detailed route clean
release-1.0,2026-12-25,5dfda35,final (make signoff and release run from empty),0.0372,0.0000,0.0106,48,0,21623,129385,release run SIGNOFF PASS 29 checks with record compared; make handoff 13 views read back; layout identical to 62ca0db
status-fix-first,2026-12-26,15fdd35 with the RTL of c61c149,final,0.0287,0.0000,0.0105,120,0,,128693,first layout of the release 1.1 RTL; layout tool timing; the IO placer moved pins on the east and south edges; not kept
status-fix-pinmap,2026-12-26,5167024 with the RTL of c61c149,final,0.0206,0.0000,0.0106,116,0,,128693,pins at the 1.0 map; layout tool timing; sign-off run failed crossings (chain 7 ended on a pclk flop); not kept
record-1.1,2026-12-26,e870586,final,0.0441,0.0000,0.0093,61,0,21541,128673,signoff run --record SIGNOFF PASS 28 checks; 294 hold buffers (111 on pose-store write data)
release-1.1,2026-12-26,19b4589,final (make signoff and release run from empty),0.0441,0.0000,0.0093,61,0,21541,128673,make signoff every step passed; release run SIGNOFF PASS 29 checks, record compared, 77 min; make handoff 13 views read back; LEF identical to release 1.0
layout-2.0-grt,2026-12-26,a4b387b with the RTL of 73f4946,grt,0.0155,0.0000,,0,,,95089,frozen 2.0 netlist in the frozen outline (57948 um2); flow constraints at global route
signoff-2.0-59e49ed,2026-12-26,59e49ed,final,0.0314,0.0000,0.0097,0,0,16522,95069,make signoff --record: 27 checks passed and goals failed on a stale pending row; own clock check spread 104.4 ps fails; 1133 hold buffers
hold-trial-2.0,2026-12-26,59e49ed with stream minimum input delay 50 ps and repair hold margin -1 ps (not on main),final,0.0234,0.0000,0.0024,10,0,,95089,flow view only (not signed off); 48 hold buffers; clock spread 110.0 ps; overflow corrected from 0 to 10 (the end of its global-route step)
signoff-2.0-b632cdf,2026-12-26,b632cdf,final (same layout as 59e49ed; working build),0.0314,0.0000,0.0097,0,0,16522,95069,signoff run SIGNOFF PASS 29 checks with record compared 17 of 17; 53 min; own clock check still fails (spread 104.4 ps)
layout-2.0-hold,2026-12-26,c374637 (before the second screen),final,0.0228,0.0000,0.0077,20,0,,95089,flow view; stream minimum input delay 50 ps, repair margin -1 ps, ECO floor 5 ps and store clock delay; 250 hold buffers (211 from the ECO stage); own clock check spread 91.2 ps
layout-2.0-screen,2026-12-26,cabe612,final,0.0221,0.0000,0.0053,0,0,,95089,flow view at the ECO stage; second placement screen; 28 hold buffers; own clock check spread 86.5 ps; signoff run --only slack and electrical: setup +29.7 ps and hold +3.6 ps (scan_in[13] to the first flop of chain 13)
signoff-2.0-75c1db8,2026-12-26,75c1db8 (layout of cabe612),final,0.0297,0.0000,0.0036,0,0,16425,95069,make signoff --record: SIGNOFF FAIL with 27 passed and sdc failed (input_delay/shift: stream minimum 50 ps where shift allows at most 0); stopped before the BIST and own checks; record not kept
layout-2.0-min0,2026-12-26,7e7625e (second screen kept),grt,,,,2,,,95089,stream minimum input delay back to 0 (shift mode's limit); flow view at the ECO stage setup +40.4 ps and hold -3.5 ps before repair; not kept
layout-2.0-f3cec02,2026-12-26,f3cec02,final,0.0183,0.0000,0.0066,0,0,,95089,flow view at the ECO stage; no second screen; 592 hold buffers (212 from the ECO stage); own clock check spread 77.6 ps; signoff run --only slack and electrical: setup +28.4 ps and hold +4.3 ps
signoff-2.0-f5ede16,2026-12-26,f5ede16,final,0.0284,0.0000,0.0098,0,0,16484,95069,signoff run --record SIGNOFF PASS 28 checks (61 min); BIST power and IR and own checks scan vt clock floorplan paths pass; ECO floor 8 ps aim 12 ps; 723 hold buffers; 2893 patterns
release-2.0-make-signoff,2026-12-26,e1aa043 (clean checkout; empty build),final,0.0284,0.0000,0.0098,0,0,16484,95069,make THREADS=8 signoff: every step passed (1 h 40 min); SIGNOFF PASS 29 with the record compared 17 of 17; final DEF MD5 fe9ee721 as f5ede16's build; 2893 patterns; HANDOFF PASS 13 views
release-2.0,2026-12-26,e1aa043 (clean checkout; same build),final,0.0284,0.0000,0.0098,0,0,16484,95069,signoff run --release -j 8: SIGNOFF PASS 29 passed; release=True; nothing unrun; record 17 of 17 (67 min)
release-2.1-make-signoff,2026-12-27,fa5756f (clean checkout; empty build),final,0.0441,0.0000,0.0091,1,0,16463,96025,make THREADS=8 signoff SIGNOFF_ARGS=--record: every step passed (1 h 38 min); SIGNOFF PASS 28 and record written; 663 hold buffers; GRT overflow 1 track on one M2 edge with free tracks; final DEF MD5 b1a44096
release-2.1,2026-12-27,5941208 (clean checkout; build of fa5756f),final,0.0441,0.0000,0.0091,1,0,16463,96025,signoff run --release -j 8: SIGNOFF PASS 29 passed; release=True; nothing unrun; record 17 of 17 (61 min); HANDOFF PASS 13 views; 3012 patterns; LEF equal to release 2.0
