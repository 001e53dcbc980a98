run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
001,2026-12-24,ldc_partition,synthesis,-0.90,,,,,,LANES=2: 81439 logic cells over the 78000 allowed; LANES=1: 50070 logic cells (ideal wires)
001,2026-12-24,mudstone_ldc,synthesis,-2.36,-632,,,,,30161 logic cells against the partition's placed slow view (ideal wires)
002,2026-12-24,ldc_partition,place,-0.135,-0.318,,,,,52455 cells; die 1430.00 x 1629.18 um; 61.2% over the placeable rows
002,2026-12-24,mudstone_ldc,place,-1.293,-70.6,,,,,die 5760.00 x 1920.24 um; 63.4%; worst path about 40 levels in out_arbiter
008,2026-12-24,ldc_partition,final,0.384,0.000,0.134,21,0,1070193,clean clone at 6a70c4d: make flow in 2.5 min for both levels; fast setup 1.399; 256 max-capacitance misses at SRAM read-data pins
008,2026-12-24,mudstone_ldc,final,0.093,0.000,0.112,29,0,713478,die 5760.00 x 2010.96 um; flat func slow setup 0.093 hold 0.316; flat shift and capture fail; insertion delay 3.200 ns slow
009,2026-12-24,ldc_partition,final,0.384,0.000,0.134,,0,,grid with 4.4 um TopMetal1 and mid-row Metal5: routing markers 1581 to 0; IR 0.027% at 77.8 mW (workload) and 0.005% at 12.7 mW (shift) against 1.0%
009,2026-12-24,mudstone_ldc,final,0.093,0.000,0.112,,0,,30 um tap pairs at both edges and a pair over the partitions' edge: IR 0.190% at 366.1 mW and 0.046% at 67.4 mW against 0.6%; merged grid 0.421% and 0.086% against 1.6%
