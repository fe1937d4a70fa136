run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
