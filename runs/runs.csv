run,netlist,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
floorplan-scratch-1,stand-in,floorplan,,,,,,,SRAM supplies cut off from the grid (10 parts each of VDD and VSS)
floorplan-scratch-2,stand-in,global placement,,,,0.098,,57569,grid joined; checks pass but utilization (stand-in netlist); macro placer blockages found
first-placement,first complete RTL,global placement,-0.96,-11.44,,0.0995 (global route: 11% of die over),,486499,utilization 47.9% (50.4% with placement buffers)
first-placement-2,first complete RTL,global placement,-3.39,-7.77,,0.0986 (global route: 16% of die over),,488142,balanced chains; baseline of the experiments
regions-plan,first complete RTL,global placement,-0.07,-0.07,,0.0986 (global route: 37% of die over),,,units fenced to the plan's regions; wire 5.27 m against 4.17 m
regions-decoder,first complete RTL,global placement,-15.14,-4500.35,,0.10 (global route: 23% of die over),,,decoder units fenced; wire 4.48 m
timing-driven-off,first complete RTL,global placement,-21.81,-1592.19,,0.0999 (global route: 17% of die over),,,placement without timing; wire 4.20 m
density-55,first complete RTL,global placement,-0.28,-0.28,,0.0996 (global route: 13% of die over),,,placement density 0.55 for 0.65; wire 4.43 m
route-before,second complete RTL,detailed placement,0.51,0.00,0.50,global route: 11% of die over (9280 level / 17378 upright),,491231,floorplan of the first placement; baseline of the congestion changes
route-align,second complete RTL,detailed placement,0.26,0.00,0.59,global route: 10% of die over (3471 / 20142),,492242,macros on the gcell grid; mouth blockages 150 um at 30%
route-straps,second complete RTL,detailed placement,0.20,0.00,0.58,global route: 9% of die over (3452 / 11786),,492307,and met4 straps at 54.28 um
route-vias,second complete RTL,detailed placement,-0.40,-3.53,0.59,global route: 10% of die over (3751 / 10724),,492388,and one-cut via stacks; seed 2: +0.91 ns and 5878 / 12283
route-first-flow,first complete RTL,detailed route,0.77,0.00,0.10,global route: 19% of die over,51718 (stopped after 12 rounds),,floorplan of the first placement; timing after the clock tree
route-straps-flow,second complete RTL,detailed route,,,,global route: 15% of die over,10944,,router rests; no extraction with shorts
route-list-row-flow,second complete RTL,detailed route,0.50,0.00,-0.07,global route: 13% of die over,30 (0 after a new start),522311,list row at the core edges; no repair on the routed wires; seed 2 left 3191
route-final,second complete RTL,detailed placement,-0.24,-0.93,0.59,global route: 9% of die over (3999 / 5435),,492819,list row at the core edges; ideal clocks before repair; lane adder chain
route-final,second complete RTL,clock tree,0.77,0.00,0.10,,,510154,both corners after repair; clk 1360 tree cells; skew 0.16 ns
route-final,second complete RTL,global route,,,,13% of die over (37478 tracks),,519272,1139 hold buffers; 215 diodes
route-final,second complete RTL,detailed route,0.21,0.00,0.10,,0,522770,extracted; both corners; clock pin slew 0.753 ns; 51577 cells
route-final,second complete RTL,gds,,,,,0,522770,metal fill; 0 violations and 0 antennas after fill
route-clock-aim,second complete RTL,detailed route,0.66,0.00,0.10,global route: 14% of die over (44299 tracks),about 2700 (stopped after two new starts),,tree aimed at 0.16 ns for 0.15 ns at typical; 2419 tree cells; timing after the clock tree
bank-bus,second complete RTL with shared bank buses,detailed placement,-0.24 to +0.58,,,global route: 12.6% of die over (mean of 5 seeds; 12.8% before),,,shared read and write buses through the banks; not kept
signoff-first-pass,second complete RTL (route-final layout),sign-off,0.380,0.00,0.087,,0 router / 0 DRC after refinish,507923,whole run: 23 passed; rtl (older layout); clocks (190 ps at typical); electrical (8 pins over 1.5 ns) open; ir 3.79% fed at the met5 pins; 0.25% fed all round the ring
route-current-rtl,current RTL,detailed route,,,,,2668 (after new starts; stopped),,seed 1 of the committed flow; placement seeds 2 3 and 4 left 13112 / 7236 / about 1100 and were stopped
route-floorplan-trials,current RTL,global route,+0.36 to +0.88 (legalized),,,"62,098 tracks (committed flow) to 15,487 (columns at the edges, mouths at 90%, density 0.80)",,,thirteen floorplan and placement trials; see runs/route-floorplan.rst
route-floorplan-d072,current RTL,detailed route,,,,"26,143 tracks",183 (stopped after 18 iterations),,columns at the edges; mouths at 90%; density 0.72
route-floorplan-d080,current RTL,detailed route,0.61,0.00,0.09,"15,487 tracks",0,509810,columns at the edges; mouths at 90%; density 0.80; six threads
route-floorplan-c017,current RTL,detailed route,0.76,0.00,0.10,"17,232 tracks",0,515935,and tree aimed at 0.17 ns; slew margin 30%; sign-off found 37 pins over 1.5 ns
route-floorplan-nomouth,current RTL,detailed route,,,,"19,297 tracks",about 87 (stopped after three new starts),,no mouth blockage; capacitance margin 20%; eight threads
route-floorplan,frozen RTL,detailed route,0.41,0.00,0.09,"16,210 tracks",0,516174,mouths at 90%; routed repair on the kit's rules and via resistance to 1.25 ns; 51101 cells
eco-production,frozen RTL (production ECO on route-floorplan),eco,0.329 (sign-off),0.00,0.085 (60 ps),,0,504855,766 cells added (31 antenna diodes; 1.97% of 38787); none resized or moved; 4 tie cells left unconnected; sign-off 735 added 4 removed (1.86%); 30 passed
own-checks,frozen RTL (route-floorplan and eco-production layouts),checks,,,,,,,"own checks on bad inputs; check-route now measures the timer's clock network, needs extracted parasitics and counts delay cells as hold buffers (0.19%)"
clock-report,frozen RTL (route-floorplan and eco-production layouts),clock arrivals,,,,,,,"clk at registers 2.622 to 3.178 ns (ss), 0.959 to 1.157 ns (ff); SRAM pins 2.614 to 3.035 and 0.966 to 1.108; ring_clk 1.099 to 1.110 and 0.423 to 0.431; production within 3 ps"
ir-met5,frozen RTL (route-floorplan layout),sign-off ir,,,,,,,"fed at the met5 sides only: VDD 3.63%, VSS 3.49% (0.21% each fed on all four sides)"
grt-unadjusted,frozen RTL (route-floorplan clock-tree database),global route,,,,4 tracks (16237 adjusted),,,global routing again with no layer adjustment; all 4 on met3
closure-adjust,frozen RTL,detailed route,-0.42 (before repair),,,"4,140 tracks",7 (stopped after 30 iterations),,layer adjustments 0.25 and 0.10 on met1 and met2 from the router's own use; not kept
closure-regions,frozen RTL,global route,,,,"175,076 tracks",,,bank regions of 82000 um2 beside each row; other cells kept out; 6.38 m; not kept
closure-regions-130,frozen RTL,global route,-0.48 (before repair),,,"64,600 tracks",,,bank regions 130 um tall; 4.15 m; not kept
closure-decoder,frozen RTL,global route,-0.39 (before repair),,,"44,896 tracks",,,state array's area held to 60%; 4.04 m; not kept
record-da0764d,frozen RTL (clean checkout),sign-off,0.334 (sign-off),0.00,0.105,"16,210 tracks",0,500770,make signoff SIGNOFF_FLAGS=--record; both revisions SIGNOFF PASS; record unchanged
release-1.0,frozen RTL (clean checkout of 01ad395),release,0.334 (sign-off),0.00,0.105,"16,210 tracks",0,500770,make release 36 min 35 s; SIGNOFF PASS under the release bars on both revisions (production +0.329 / +0.085)
edge-pins,frozen RTL (trial on e7e983e),sign-off subset,0.437 (sign-off),,0.103,"16,917 tracks",0 (sign-off DRC: 2 ct.1_b markers),,met5 straps to the west and east die edges as supply pins; 0.40% drop fed there alone; not merged
supply-pins,frozen RTL (working build of 8ebf44f),sign-off,0.318 (sign-off),0.00,0.105,"16,210 tracks",0,500770,make signoff SIGNOFF_FLAGS=--record; metal-only supply-pin stage; both revisions SIGNOFF PASS; drop 0.138% / 0.140% fed at the 362 strap ends; production +0.313 / +0.085
release-1.1,frozen RTL (clean checkout of f09fa95),release,0.318 (sign-off),0.00,0.105,"16,210 tracks",0,500770,make release 32 min 57 s; SIGNOFF PASS under the release bars on both revisions (production +0.313 / +0.085); drop 0.138% / 0.140% at the supply pins
data-flow-A,split state array (trial),global route,0.52 (after the tree),,0.10,"149,446 tracks",,,quadrants in regions in the central channel; all 818 SRAM registers at their pins; wire 5.203 m; not taken
data-flow-B,split state array (trial),global route,0.59 (after the tree),,0.10,"475,673 tracks",,,quadrant pairs in the channels north and south of the list row; all SRAM registers at their pins; wire 8.250 m; not taken
data-flow-C,split state array (trial),global route,0.64 (after the tree),,0.10,"31,030 tracks",,,quadrants free; all 818 SRAM registers at their pins; wire 3.831 m; not taken
data-flow-D,split state array (trial),global route,-1.13 (after the tree),,0.10,"456,106 tracks",,,quadrants as in B; SRAM registers free; wire 8.034 m; not taken
data-flow-E,split state array (trial),global route,0.53 (after the tree),,0.11,"18,401 tracks",,,split alone; wire 3.485 m; not taken
data-flow-F,split state array (trial),global route,0.50 (after the tree),,0.11,"19,578 tracks",,,316 read-capture registers at their pins; wire 3.473 m; not taken
data-flow-G,frozen RTL,global route,1.03 (after the tree),,0.10,"19,588 tracks",,,316 read-capture registers at their pins; wire 3.654 m; taken (run read-registers)
read-registers-1,frozen RTL,sign-off (record),0.895,,0.101,"19,736 tracks",0,501689,read registers at their pins; base repair 1.25 ns; base SIGNOFF PASS; production FAIL: 475 pins over 1.0 ns
read-registers-2,frozen RTL,sign-off (partial),0.838,,0.106,"19,736 tracks",0,,base repair 1.0 ns; production 16 pins over 1.0 ns (worst 1.069); ECO 366 cells
read-registers-3,frozen RTL,ECO,,,,,,,base as 2; ECO aim 0.8 ns: 1565 cells (3.94%); not taken
read-registers-4,frozen RTL,sign-off (partial),0.905,,0.107,"19,736 tracks",0,,base repair 0.8 ns: 146 pins over 1.5 ns in the base; production 40 over 1.0 ns; not taken
read-registers-5,frozen RTL,sign-off (partial),0.826 (production),,0.083,"19,736 tracks",0,,ECO priced exactly: production 4 pins over 1.0 ns (two nand4_1)
read-registers-6,frozen RTL,sign-off (partial),0.843,,0.103,"19,736 tracks",0,,base and ECO priced exactly: production 21 pins over 1.0 ns (worst 1.047)
read-registers-7,frozen RTL,sign-off (partial),0.124,,0.103,"19,736 tracks",0,,base repair 0.9 ns exact: production 2 pins over 1.0 ns (one net along the east edge)
read-registers-10,frozen RTL,sign-off (partial),0.124,,0.083,"19,736 tracks",0,,ECO buffers 32 drivers over 0.9 ns by the open-source timer: SRAM din0[29] rose to 1.282 ns; not taken
read-registers-11,frozen RTL,sign-off (partial),0.844,,0.084,"19,736 tracks",0,,base as 6; ECO buffers 10 nets over 1.0 ns beside the driver: din0[16] 1.343 ns; not taken
read-registers-12,frozen RTL,ECO,,,,,,,as 11 with buffers halfway on wire-limited nets: din0[16] 1.697 ns by the open-source timer; not taken
read-registers-13,frozen RTL,sign-off (record),0.124,0.00,0.103,"19,736 tracks",0,505566,taken: base 0.9 ns exact; ECO 1 buf_8; both SIGNOFF PASS (commit a0514bf)
scan-clock-A,frozen RTL,detailed route,0.29,,,"21,009 tracks",0,,scan chains as wedge loops from the south ports; tree builder's gate copies (20); skew 0.881 ns; north 65.1%; not taken
scan-clock-B1,frozen RTL,detailed route,0.23,,,"21,009 tracks",0,,A with the tree balanced on routed wires: round used probe_p_8 and was undone (DRT-0073); not taken
scan-clock-B2,frozen RTL,global route,,,,"25,649 tracks",,,wire estimates at slow-corner extraction values; detailed routing stuck at 60-75 violations; stopped
scan-clock-C,frozen RTL,detailed route,0.69,,,"23,953 tracks",0,,213 gate copies for register groups within 400 um; skew 1.563 ns; not taken
scan-clock-C2,frozen RTL,detailed route,0.60,,,"23,247 tracks",0,,439 gate copies within 300 um; skew 1.910 ns; not taken
scan-clock-D1,frozen RTL,detailed route,0.24,,0.09,"22,183 tracks",0,,tree balanced on routed wires with barred cells: skew 0.691 ns; north 66.1%; not taken
scan-clock-E1,frozen RTL,detailed route,0.14,,0.10,"19,971 tracks",0,,D1 without buf_1/buf_2/clkbuf_1/clkbuf_2 in repair: buf_4 chains; north 70.3%; not taken
scan-clock-F1,frozen RTL,detailed route,0.35,,0.10,"22,183 tracks",0,,D1 with setup margin 0.35 ns; tree balancing judged by skew undone; north 66.7%
scan-clock-F2,frozen RTL,detailed route,,,,"37,296 tracks",,,F1 with the north channel at 75% in placement (51.2% there); about 15000 violations after pass 5; stopped
scan-clock-G1,frozen RTL,sign-off (record),0.61,,0.09,"22,183 tracks",0,,D1 with setup margin; sign-off clocks failed: 192 ps at typical on 3571 pins; stopped
scan-clock-I1,frozen RTL,detailed route,,,,"22,183 tracks",0,,G1 with the balancing held to 0.25 ns of leaf slew: round undone; stopped
scan-clock-I,frozen RTL,sign-off (record),0.592,0.00,0.089,"22,183 tracks",0,506452,taken: G1 without the balancing on routed wires; ECO 1 buf_8; both SIGNOFF PASS (commit ccd95cc)
spares-A,frozen RTL,clock tree,,,,,,,spare clusters over placed logic at 160 um (46); cover check failed at the tree (4 cells up to 258 um)
spares-B,frozen RTL,sign-off (partial),0.677,,0.102,"21,958 tracks",0,,every row bin covered at 160 um (50 clusters); north 67.2%; tree pin 0.805 ns; sign-off clock slew 183 ps at typical
spares-C,frozen RTL,detailed route,0.57,,0.10,"22,024 tracks",0,,B at 170 um (48) with routed clock drivers at 0.5 ns; 932 repair buffers after the tree lost its late rows; north 67.1%; 82 windows
spares-D,frozen RTL,sign-off (partial),0.193,,0.104,"22,810 tracks",0,,C with the clusters before the main global placement; north 69.4%; port buffer of s_axis_tvalid lost
spares-E,frozen RTL,sign-off (partial),0.700,,0.097,"20,984 tracks",0,,small clusters where crowded; clock drivers at 0.56 ns; north 66.3%; edge strip check failed (ring_out_data[4])
spares-F,frozen RTL,detailed route,0.29,,0.10,"20,646 tracks",0,,E with an incremental global placement round the clusters; north 67.7%
spares-G,frozen RTL,sign-off (record),0.677,0.00,0.093,"20,984 tracks",0,509095,taken: E with edge windows of one track a pin; north 66.4%; ECO 0 cells; both SIGNOFF PASS (commit bc9b7e2)
metal-change,frozen RTL + eco/trial_change.patch,sign-off (trial),0.677,,0.073,,0,509095,trial metal-only change on build G's production revision: 9 nets routed again on spares of clusters 18 and 26; frozen equiv timing routing antenna drc lvs pass (14); first change not in the densest central window
revision-A,frozen RTL + eco/revision.patch,metal change,,,,,0,509095,REVISION on clusters 24 and 25: routed clean; reach over free spares 643.1 um against the metal revision's 400 um (840 cells over); not signed off
revision-B,frozen RTL + eco/revision.patch,sign-off (metal),0.677,,0.073,,0,509095,REVISION with bits 2 and 3 in cluster 26: 40 pins over 1.0 ns (worst 3.301 ns); gatesim and rtl read the frozen RTL from the root design.json
revision-C,frozen RTL + eco/revision.patch,sign-off (metal),0.677,,0.073,,0,509095,four bits in cluster 25 and the decode in cluster 26: 15 pins over 1.0 ns (worst 1.756 ns); 28 checks pass
revision-D,frozen RTL + eco/revision.patch,sign-off (metal),0.677,,0.073,,0,509095,taken: each bit where a buffer drives its term; 18 spares; 33 nets; reach 365.6 um; all checks pass but the record
release-1.5,frozen RTL (+ eco/revision.patch for the metal revision),sign-off (release),0.677,0.00,0.093,"20,984 tracks",0,509095,make release from a clean checkout of 9fcc983: SIGNOFF PASS on hawaiite_dec (32) hawaiite_dec-eco (32) hawaiite_dec-metal (30); record 7886f75
design-key,frozen RTL (probes through designs/probe_*.json),sign-off (--only),,,,,,,the design key is read by design bench gatesim coverage mutants rtl (equiv: top only); release 1.5's finding came from the key below [vars]
grade-80-1,frozen RTL synthesized at 12.5 ns,detailed route (stopped),1.20 (after the tree),,0.10,"25,474 tracks",25,,unbounded tree: 2814 clock nets; routing left 17 to 38 violations at each start; stopped after 90 minutes
grade-80-2,frozen RTL synthesized at 12.5 ns,sign-off (--only),0.354,0.00,0.104,"24,419 tracks",0,532610,tree bounded to 0.2 ns (1676 nets); clocks failed on one leaf's 2000 um detour (512 ps at typical); frozen failed on 109 moved pins
grade-80-3,frozen RTL synthesized at 12.5 ns,route,,,,,0,,clock nets at their drivers' largest size routed again: the leaf found and rerouted; pins still the grade's own
grade-80-4,frozen RTL synthesized at 12.5 ns,sign-off (record),0.417,0.00,0.081,"25,119 tracks",0,525538,taken: production's pins (all 110 equal); 1860 clock nets; routed clean after three starts and two clock rounds (52 min); clk skew 0.908 ns; worst supply via 45.2%
release-1.6 record,frozen RTL (+ patches for the metal revision; at 12.5 ns for the grade),sign-off (record),0.417,0.00,0.073,,0,525538,make signoff SIGNOFF_FLAGS=--record on ba58fcc: SIGNOFF PASS on the four revisions (31 31 30 30); 75 MHz rows unchanged
release-1.6,frozen RTL (+ patches for the metal revision; at 12.5 ns for the grade),sign-off (release),0.417,0.00,0.073,,0,525538,make release from a clean checkout of 8445560: SIGNOFF PASS on hawaiite_dec (32) hawaiite_dec-eco (32) hawaiite_dec-metal (31) hawaiite_dec-80 (31); record ba58fcc
unknown-outputs,"synthesized: base, metal revision (patched RTL), 80 MHz grade (12.5 ns)",four-state reset simulation,,,,,,,"make xsim, xsim-metal and xsim-80 on c47a9f8: no control output unknown after reset on any revision; each new target failed on a register whose reset was cut"
signoff 994a0d6,frozen RTL (+ patches for the metal revision; at 12.5 ns for the grade),sign-off,0.417,0.00,0.073,,0,525538,"make signoff on 994a0d6 from an empty build folder: SIGNOFF PASS on the four revisions (32 32 31 31), the six unknown-output runs passing, every figure equal to runs/signoff.csv"
