run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,record
first_placement,c0b67db,7_detail_place,40.4,0,-,0.0996,-,8067,60.3,first_placement.rst
