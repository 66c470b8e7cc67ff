run,commit,list_depth,stage,wns_ns,tns_ns,hold_ns,overflow,drc,logic_cells,cell_area_um2,utilization_pct,record
01,67a3d3d,32,detailed placement (before repair),-28.575,-18731.062,-0.261,618 (21% of tiles; placer estimate),not run,61214,825037,52.6,01_trial_place.rst
02,3ed471e,32,detailed placement (before repair),-6.283,-5567.777,-0.264,473 (21% of tiles; placer estimate),not run,57917,803771,53.0,02_list_rebuilt.rst
03,7489ff0,16,detailed placement (before repair),-3.988,-392.542,-0.253,664 (22% of tiles; placer estimate),not run,51647,746438,53.0,03_pipelined.rst
03r,7489ff0,16,placement with timing repair,-0.067,-0.102,-0.003,664 (22% of tiles; placer estimate),not run,51647,746438,53.0,03_pipelined.rst
