run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
001,2026-12-24,ldc_partition,synthesis,-0.90,,,,,,LANES=2: 81439 logic cells over the 78000 allowed; LANES=1: 50070 logic cells (ideal wires)
001,2026-12-24,mudstone_ldc,synthesis,-2.36,-632,,,,,30161 logic cells against the partition's placed slow view (ideal wires)
002,2026-12-24,ldc_partition,place,-0.135,-0.318,,,,,52455 cells; die 1430.00 x 1629.18 um; 61.2% over the placeable rows
002,2026-12-24,mudstone_ldc,place,-1.293,-70.6,,,,,die 5760.00 x 1920.24 um; 63.4%; worst path about 40 levels in out_arbiter
008,2026-12-24,ldc_partition,final,0.384,0.000,0.134,21,0,1070193,clean clone at 6a70c4d: make flow in 2.5 min for both levels; fast setup 1.399; 256 max-capacitance misses at SRAM read-data pins
008,2026-12-24,mudstone_ldc,final,0.093,0.000,0.112,29,0,713478,die 5760.00 x 2010.96 um; flat func slow setup 0.093 hold 0.316; flat shift and capture fail; insertion delay 3.200 ns slow
