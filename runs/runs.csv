run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
r01_first_synthesis,2026-12-23,92e5d55 (decode group in the working tree),floorplan,-,-,-,-,-,611147,46760
r02_first_placement,2026-12-23,92e5d55 (decode group in the working tree),3_place,-9.62,-3932.04,-0.45,-,-,642118,41670
r03_flow_constraints,2026-12-23,92e5d55 (decode group in the working tree),3_6_place_repair_timing,-33.32,-9483.6,-0.92,-,-,-,-
r04_placement_timing,2026-12-23,92e5d55 (decode group in the working tree),3_6_place_repair_timing,-1.32,-12.62,0.03,-,-,650878,42300
