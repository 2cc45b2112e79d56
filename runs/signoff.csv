name,figure,value
ajloun_hdr,bench_cycles,24725
ajloun_hdr,bench_mpixel_per_s,265.7
ajloun_hdr,cell_area_um2,11608.5
ajloun_hdr,core_area_um2,30330.5
ajloun_hdr,die_area_um2,31886.5
ajloun_hdr,excepted_endpoints,248
ajloun_hdr,exceptions,8
ajloun_hdr,hold_slack_ns,0.00998
ajloun_hdr,max_delays_ns,0.941
ajloun_hdr,period_ns,0.941
ajloun_hdr,power_mw,53.7562
ajloun_hdr,setup_slack_ns,0.025966
ajloun_hdr,synth_cells,66778
ajloun_hdr,timed_endpoints,56572
ajloun_hdr,wire_length_um,580779
