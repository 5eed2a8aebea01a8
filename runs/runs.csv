run,netlist,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
floorplan-scratch-1,stand-in,floorplan,,,,,,,SRAM supplies cut off from the grid (10 parts each of VDD and VSS)
floorplan-scratch-2,stand-in,global placement,,,,0.098,,57569,grid joined; checks pass but utilization (stand-in netlist); macro placer blockages found
first-placement,first complete RTL,global placement,-0.96,-11.44,,0.0995 (global route: 11% of die over),,486499,utilization 47.9% (50.4% with placement buffers)
first-placement-2,first complete RTL,global placement,-3.39,-7.77,,0.0986 (global route: 16% of die over),,488142,balanced chains; baseline of the experiments
regions-plan,first complete RTL,global placement,-0.07,-0.07,,0.0986 (global route: 37% of die over),,,units fenced to the plan's regions; wire 5.27 m against 4.17 m
regions-decoder,first complete RTL,global placement,-15.14,-4500.35,,0.10 (global route: 23% of die over),,,decoder units fenced; wire 4.48 m
timing-driven-off,first complete RTL,global placement,-21.81,-1592.19,,0.0999 (global route: 17% of die over),,,placement without timing; wire 4.20 m
density-55,first complete RTL,global placement,-0.28,-0.28,,0.0996 (global route: 13% of die over),,,placement density 0.55 for 0.65; wire 4.43 m
