run,stage,lanes,synth_cells,registers,cell_area_um2,wns_ns,tns_ns,hold_ns,overflow,drc,record
synth_lanes2,synthesis,2,12479,2238,129950,0.06,0,,,,runs/synth_lanes.rst
synth_lanes3,synthesis,3,17494,2847,180119,0.003,0,,,,runs/synth_lanes.rst
