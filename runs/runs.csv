run,commit,stage_reached,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,placed_instances,cell_area_um2,note
r01,b576fd6,placement,+134.6,0,,,,21917,,first synthesis of the full RTL (23243 cells; 5507 flops); placed with the functional constraints and ideal clocks
r02,b2244e0,GDS,+143,0,+7.6,,0,,,"register names kept in synthesis (16800 cells); first routed layout; sign-off partial: structure, rtl and parasitics failed"
r03,9578b2f,GDS,+134.7,0,+10.0,14 (adjusted capacity; no edge short of tracks),0,23732,,"memories split into registers; scan port buffers renamed; first whole sign-off"
