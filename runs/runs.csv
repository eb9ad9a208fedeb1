run,id,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
1,placement-1,global placement and scan stitch,-1707.5,-7765470,-3.3,0.0998,,29238
2,placement-2,global placement and scan stitch,-1379.9,-9116565,-10.2,0.0997,,32200
3,placement-3,global placement and scan stitch,-906.4,-6041043,-10.2,0.0990,,30322
4,placement-4,global placement and scan stitch,-847.2,-5936969,-11.5,0.0996,,30425
5,layout-1,detailed route and extraction,-829.9,-5232143,2.4,0,0,31474
6,placement-5,global placement and scan stitch,-539.0,-1782118,-11.7,0.0989,,23184
7,placement-6,global placement and scan stitch,-465.7,-1404999,-12.0,0.0987,,23518
8,layout-2,detailed route and extraction,-368.8,-1101319,1.0,0,0,24259
9,placement-7,global placement and scan stitch,3.4,0,-11.0,0.0991,,24079
10,layout-3,detailed route and extraction,15.9,0,7.8,0,0,24374
11,signoff-1,whole sign-off run of the layout of 3900b1e,-88.2,-141900,1.6,0,0,24000
12,units-1,synthesis with every module kept,-218.6,-618144,,,,19470
13,layout-4,detailed route and extraction,29.1,0,8.8,0,0,24340
14,eco-1,revision B ECO on layout-3 to incremental route and extraction,15.9,0,5.2,,0,24375
15,clocks-1,clock trees rebuilt on the placement of layout-3 and routed,16.2,0,9.6,0,0,
16,layout-5,detailed route and extraction,13.6,0,9.7,0,0,24102
17,eco-2,revision B ECO on layout-5 to incremental route and extraction,10.9,0,5.1,,0,24102
18,signoff-2,sign-off checks of the layout of 1e442a6 in two runs,21.0,0,9.1,0,0,24102
19,layout-6,clk_recon pin under the FIFOs: detailed route and extraction (clocks-2),16.8,0,9.3,0,0,24168
20,layout-7,as layout-6 with strong far macro clock feeds: detailed route and extraction (clocks-2),9.8,0,8.7,0,0,24033
21,layout-8,as layout-7 with a repeater on each far feed: detailed route and extraction (clocks-2),0.9,0,9.5,0,0,24149
22,signoff-3,whole sign-off of layout-5 (revision A): SIGNOFF PASS,21.0,0,9.1,0,0,24102
23,signoff-4,whole sign-off of eco-2 (revision B): SIGNOFF PASS,18.0,0,4.6,0,0,24102
24,release-1,release run of layout-5 (revision A): SIGNOFF PASS,21.0,0,9.1,0,0,24102
25,release-1,release run of eco-2 (revision B): SIGNOFF PASS,18.0,0,4.6,0,0,24102
26,quad-1,derivative high-effort synthesis to global placement and scan stitch,-61.5,-55247,-11.1,,,
27,quad-1,derivative max-effort synthesis to global placement and scan stitch,-53.1,-17685,-0.4,,,33500
28,clocks-3 A,clock tree stage on the placement of layout-5 as the flow,0.2,0,10.0,,,
29,clocks-3 B,as A with a macro clock lead of 35 ps,-15.0,-392.9,10.0,,,
30,clocks-3 A,global route and its repair after A,7.1,,10.0,,,
31,clocks-3 B,global route and its repair after B,-12.3,,10.0,,,
32,clocks-3 A2,A with setup and hold repaired once more,7.7,,10.0,,,
33,clocks-3 B2,B with setup and hold repaired once more,-4.7,,10.0,,,
34,clocks-3 A2,global route and its repair after A2,11.8,,10.0,,,
35,clocks-3 B2,global route and its repair after B2,-10.9,,10.0,,,
36,clocks-3 C,tree stage repair without rebuilt logic: ended by the memory limit after its setup repair,,,,,,
37,clocks-3 D,as C with a macro clock lead of 35 ps: ended by the memory limit after its setup repair,,,,,,
38,quad-1,derivative max-effort netlist placed and stitched under revision A constraints (diagnosis),-9.4,,,,,
39,quad-1,derivative max-effort netlist placed under its constraints with 90 ps data transition and a 32 ps margin (diagnosis),-4.0,,,,,
40,quad-2,derivative layout to detailed route and extraction (make quad-layout),5.7,0,8.9,0,0,33583
41,signoff-5,make signoff from a clean checkout of 857dff0: revision A SIGNOFF PASS; revision B ended by the kernel for memory,21.0,0,9.1,0,0,24102
42,rebuild-1,make layout revb from a clean checkout of d7674d6: revisions A and B equal layout-5 and eco-2 byte for byte,13.6,0,9.7,0,0,24102
43,quad-3,derivative layout to detailed route and extraction with a 10% transition margin and farther macro clock feeds (make quad-layout),7.7,0,7.8,0,0,33642
44,quad-4,derivative layout with leaf clusters of 60 um and repeater nets named without brackets (make quad-layout),9.9,0,8.7,0,0,33618
45,signoff-6,whole sign-off of quad-3 (derivative): timing power and IR could not read the extracted SPEF; ended by the kernel for memory in rtl,,,,,,33642
46,rebuild-2,make layout revb from a clean checkout of 9261b62: revisions A and B equal layout-5 and eco-2 byte for byte,13.6,0,9.7,0,0,24102
47,signoff-7,whole sign-off of quad-4 (derivative): 16 checks passed; ended by the kernel for memory at minute 99 with no verdict,18.6,0,8.6,0,,33618
48,repair-1,bench on the repaired snapshot unit and level assembly: 12 of 12 runs for each block (4 fail on the old RTL),,,,,,
49,layout-9,make layout revb on the repaired RTL (669897a): clk_core insertion 318.2 ps against 318,19.3,0,9.4,0,0,24776
50,layout-10,make layout revb with the clock insertion repair of the finish stage (09c9a89): every own check passes,19.3,0,9.4,0,0,24776
51,eco-3,make revb on layout-10: 15 added 14 resized 2 moved; no transition over 70 ps,19.3,0,5.0,0,0,24777
52,signoff-8,whole sign-off of layout-10 (revision A): SIGNOFF PASS with 28 checks,28.9,0,8.7,0,0,24776
53,signoff-9,whole sign-off of eco-3 (revision B): SIGNOFF PASS with 29 checks,28.9,0,3.7,0,0,24777
54,repair-2,bench on the save-replacing snapshot unit: 12 of 12 runs for each block (2 fail on the old RTL),,,,,,
55,layout-11,make layout revb on the save-replacing RTL (a75a232): every own check passes,5.8,0,9.4,0,0,24539
56,eco-4,make revb on layout-11: 28 added 21 resized 3 moved; no transition over 70 ps,5.9,0,5.1,0,0,24541
57,mutants-3,mutant checks on the save-replacing RTL: top 28 of 30 and 15 of 20; derivative 25 of 30 and 17 of 20,,,,,,
58,quad-5,derivative on the save-replacing RTL with the outline of 3688 by 961 sites (make quad-layout): clock trees miss 349 and 241 ps,30.4,0,8.1,0,0,34090
59,signoff-10,whole sign-off of layout-11 (revision A): SIGNOFF PASS with 28 checks,13.0,0,8.9,0,0,24539
60,quad-6,derivative with the clock insertion repair from the root (make quad-layout): every own check passes,24.4,0,8.1,0,0,34090
61,signoff-11,whole sign-off of eco-4 (revision B): SIGNOFF PASS with 29 checks,13.1,0,4.5,0,0,24541
62,signoff-12,make signoff from a clean clone of 665cb90: both revisions SIGNOFF PASS in 4 h 17 min,13.0,0,8.9,0,0,24539
