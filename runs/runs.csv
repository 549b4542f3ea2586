run,stage,wns_ns,tns_ns,hold_ns,overflow,area_um2,utilization_pct,synth_cells,synth_area_um2,minutes_to_stage,note
td-global,global (stopped),,,,,,,57041,453024,25+,timing-driven global placement stopped after 25 min without a result
first-place,repair,-3.353,-1609.015,0.052,0.0997,2837652,51,57041,453024,38,two corners in repair_design (30 min)
first-place,detail,-3.387,-1739.309,0.053,0.0997,2837652,51,57041,453024,40,after softening the ECO room blockages for the legalizer
