run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
conv_tile_place,2026-12-23,7977d28,conv_tile,synthesis,0.031,0.000,,,,197883,11471,"slack by the synthesis estimate; 229,838 um2 with scan flops"
conv_tile_place,2026-12-23,7977d28,conv_tile,global_place,1.160,0.000,0.199,,,236946,12363,"slow corner, ideal clocks"
conv_tile_place,2026-12-23,7977d28,conv_tile,detail_place,1.075,0.000,0.295,,,238996,12688,"slow corner, ideal clocks; 64.9% of the core"
