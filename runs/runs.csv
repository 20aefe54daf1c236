run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
synth_first,008719c,synthesis,0.20,0.00,,,,2298998,59097,"MERGE_DEPTH 16, slack estimated by synthesis (raw -0.90 ns), macros counted in area and cells"
synth_depth8,6fcc5d7,synthesis,0.25,0.00,,,,2172950,55081,"MERGE_DEPTH 8, slack estimated by synthesis (raw -0.97 ns), macros counted in area and cells"
place_first,008719c,placement,0.816,0.000,,0,,,69216,"MERGE_DEPTH 16, ideal clocks, 53.3% utilization"
