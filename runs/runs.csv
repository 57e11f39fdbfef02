run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,utilization_pct,note
first_placement,2026-12-22,0ab0cd1,scp_lane,3_place,2.8,0.0,-8.7,,,2889.0,20498,53.8,hold unrepaired; worst path from chain_ready
first_placement,2026-12-22,0ab0cd1,scp_pairing,3_place,43.7,0.0,0.3,,,3832.0,25957,51.9,4 comparators
first_placement,2026-12-22,0ab0cd1,scp_top,3_place,82.5,0.0,-0.1,,,1600.9,9722,,own logic; partitions as placed-stage views
