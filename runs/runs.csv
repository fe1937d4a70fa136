run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
r01,2b2d54c,model,throughput model,,,,,,,uniform 6.08 to 6.81 el/cycle with free-order 128 and arrival 32
