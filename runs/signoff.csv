name,figure,value
cclm_sync,bench_cclm_latency_cycles,17
cclm_sync,bench_chroma_cycles_per_region,513.71
cclm_sync,bench_dep4x4_cycles_per_region,752
cclm_sync,bench_lanes,4
cclm_sync,bench_luma_cycles_per_region,501.43
cclm_sync,cell_area_um2,9204
cclm_sync,chroma_cycles_per_region_at_8_lanes,256.855
cclm_sync,core_area_um2,28449
cclm_sync,die_area_um2,29967.4
cclm_sync,die_aspect_west_east,1.59921
cclm_sync,excepted_endpoints,144
cclm_sync,exceptions,19
cclm_sync,hold_slack_ns,0.005371
cclm_sync,luma_cycles_per_region_at_8_lanes,250.715
cclm_sync,max_delays_ns,13.409
cclm_sync,period_ns,0.909
cclm_sync,power_mw,84.6099
cclm_sync,setup_slack_ns,0.050768
cclm_sync,synth_cells,56001
cclm_sync,timed_endpoints,67439
cclm_sync,wire_length_um,416541
cclm_sync_1200,bench_cclm_latency_cycles,17
cclm_sync_1200,bench_chroma_cycles_per_region,513.71
cclm_sync_1200,bench_dep4x4_cycles_per_region,752
cclm_sync_1200,bench_lanes,4
cclm_sync_1200,bench_luma_cycles_per_region,501.43
cclm_sync_1200,cell_area_um2,9204
cclm_sync_1200,chroma_cycles_per_region_at_8_lanes,256.855
cclm_sync_1200,core_area_um2,28449
cclm_sync_1200,die_area_um2,29967.4
cclm_sync_1200,die_aspect_west_east,1.59921
cclm_sync_1200,excepted_endpoints,144
cclm_sync_1200,exceptions,19
cclm_sync_1200,hold_slack_ns,0.005371
cclm_sync_1200,luma_cycles_per_region_at_8_lanes,250.715
cclm_sync_1200,max_delays_ns,13.333
cclm_sync_1200,period_ns,0.833
cclm_sync_1200,power_mw,89.8214
cclm_sync_1200,setup_slack_ns,0.015962
cclm_sync_1200,synth_cells,56001
cclm_sync_1200,timed_endpoints,67439
cclm_sync_1200,wire_length_um,416541
cclm_sync_1200_respin,bench_cclm_latency_cycles,17
cclm_sync_1200_respin,bench_chroma_cycles_per_region,513.71
cclm_sync_1200_respin,bench_dep4x4_cycles_per_region,749
cclm_sync_1200_respin,bench_lanes,4
cclm_sync_1200_respin,bench_luma_cycles_per_region,500.07
cclm_sync_1200_respin,cell_area_um2,9204
cclm_sync_1200_respin,chroma_cycles_per_region_at_8_lanes,256.855
cclm_sync_1200_respin,core_area_um2,28449
cclm_sync_1200_respin,die_area_um2,29967.4
cclm_sync_1200_respin,die_aspect_west_east,1.59921
cclm_sync_1200_respin,excepted_endpoints,148
cclm_sync_1200_respin,exceptions,21
cclm_sync_1200_respin,hold_slack_ns,0.005371
cclm_sync_1200_respin,luma_cycles_per_region_at_8_lanes,250.035
cclm_sync_1200_respin,max_delays_ns,13.333
cclm_sync_1200_respin,period_ns,0.833
cclm_sync_1200_respin,power_mw,89.8202
cclm_sync_1200_respin,setup_slack_ns,0.015566
cclm_sync_1200_respin,synth_cells,56361
cclm_sync_1200_respin,timed_endpoints,67443
cclm_sync_1200_respin,wire_length_um,416952
cclm_sync_respin,bench_cclm_latency_cycles,17
cclm_sync_respin,bench_chroma_cycles_per_region,513.71
cclm_sync_respin,bench_dep4x4_cycles_per_region,749
cclm_sync_respin,bench_lanes,4
cclm_sync_respin,bench_luma_cycles_per_region,500.07
cclm_sync_respin,cell_area_um2,9204
cclm_sync_respin,chroma_cycles_per_region_at_8_lanes,256.855
cclm_sync_respin,core_area_um2,28449
cclm_sync_respin,die_area_um2,29967.4
cclm_sync_respin,die_aspect_west_east,1.59921
cclm_sync_respin,excepted_endpoints,148
cclm_sync_respin,exceptions,21
cclm_sync_respin,hold_slack_ns,0.005371
cclm_sync_respin,luma_cycles_per_region_at_8_lanes,250.035
cclm_sync_respin,max_delays_ns,13.409
cclm_sync_respin,period_ns,0.909
cclm_sync_respin,power_mw,84.6087
cclm_sync_respin,setup_slack_ns,0.050768
cclm_sync_respin,synth_cells,56361
cclm_sync_respin,timed_endpoints,67443
cclm_sync_respin,wire_length_um,416952
