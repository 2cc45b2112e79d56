run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
synth_first,569d482,synth,,,,,,8988,64230,full RTL; planned size corrected to about 64000 (synth_first.rst)
place_first,a6cd0a1,place,-75.3,-1185,,,,,66018,scan_en held at 0 in the report; no setup repair yet; 53.1% at floorplan
