name,figure,value
ajloun_hdr,bench_cycles,24725
ajloun_hdr,bench_mpixel_per_s,265.7
ajloun_hdr,cell_area_um2,11242.6
ajloun_hdr,core_area_um2,29871.5
ajloun_hdr,die_area_um2,31415.8
ajloun_hdr,excepted_endpoints,188
ajloun_hdr,exceptions,8
ajloun_hdr,hold_slack_ns,-0.024002
ajloun_hdr,max_delays_ns,0.941
ajloun_hdr,period_ns,0.941
ajloun_hdr,power_mw,53.307
ajloun_hdr,setup_slack_ns,0.00688
ajloun_hdr,synth_cells,65183
ajloun_hdr,timed_endpoints,55550
ajloun_hdr,wire_length_um,558881
