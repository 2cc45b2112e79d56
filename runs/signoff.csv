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
ajloun_hdr_1200,bench_cycles,24725
ajloun_hdr_1200,bench_mpixel_per_s,300.1
ajloun_hdr_1200,cell_area_um2,11772.8
ajloun_hdr_1200,core_area_um2,30330.5
ajloun_hdr_1200,die_area_um2,31886.5
ajloun_hdr_1200,excepted_endpoints,248
ajloun_hdr_1200,exceptions,8
ajloun_hdr_1200,hold_slack_ns,-0.029346
ajloun_hdr_1200,max_delays_ns,0.833
ajloun_hdr_1200,period_ns,0.833
ajloun_hdr_1200,power_mw,58.6348
ajloun_hdr_1200,setup_slack_ns,0.021336
ajloun_hdr_1200,synth_cells,66778
ajloun_hdr_1200,timed_endpoints,56572
ajloun_hdr_1200,wire_length_um,585009
