name,figure,value
kecapi_trg,bench_cycles_per_event,25
kecapi_trg,bench_latency_cycles,47
kecapi_trg,cell_area_um2,6894.75
kecapi_trg,core_area_um2,17539.3
kecapi_trg,die_area_um2,18139.1
kecapi_trg,excepted_endpoints,1750
kecapi_trg,exceptions,16
kecapi_trg,hold_slack_ns,0.012825
kecapi_trg,max_delays_ns,1
kecapi_trg,period_ns,1
kecapi_trg,power_mw,33.6026
kecapi_trg,setup_slack_ns,0.042955
kecapi_trg,synth_cells,38414
kecapi_trg,timed_endpoints,34654
kecapi_trg,wire_length_um,300789
kecapi_trg_bxmatch,bench_cycles_per_event,25
kecapi_trg_bxmatch,bench_latency_cycles,47
kecapi_trg_bxmatch,cell_area_um2,6894.75
kecapi_trg_bxmatch,core_area_um2,17539.3
kecapi_trg_bxmatch,die_area_um2,18139.1
kecapi_trg_bxmatch,excepted_endpoints,1750
kecapi_trg_bxmatch,exceptions,16
kecapi_trg_bxmatch,hold_slack_ns,0.012825
kecapi_trg_bxmatch,max_delays_ns,1
kecapi_trg_bxmatch,period_ns,1
kecapi_trg_bxmatch,power_mw,33.6145
kecapi_trg_bxmatch,setup_slack_ns,0.042994
kecapi_trg_bxmatch,synth_cells,38528
kecapi_trg_bxmatch,timed_endpoints,34670
kecapi_trg_bxmatch,wire_length_um,301725
kecapi_trg_compact,bench_cycles_per_event,25
kecapi_trg_compact,bench_latency_cycles,47
kecapi_trg_compact,cell_area_um2,6904.3
kecapi_trg_compact,core_area_um2,15824.6
kecapi_trg_compact,die_area_um2,16400.7
kecapi_trg_compact,excepted_endpoints,1750
kecapi_trg_compact,exceptions,16
kecapi_trg_compact,hold_slack_ns,0.012958
kecapi_trg_compact,max_delays_ns,1
kecapi_trg_compact,period_ns,1
kecapi_trg_compact,power_mw,33.5469
kecapi_trg_compact,setup_slack_ns,0.038575
kecapi_trg_compact,synth_cells,38414
kecapi_trg_compact,timed_endpoints,34654
kecapi_trg_compact,wire_length_um,299508
kecapi_trg_compact_bxmatch,bench_cycles_per_event,25
kecapi_trg_compact_bxmatch,bench_latency_cycles,47
kecapi_trg_compact_bxmatch,cell_area_um2,6904.3
kecapi_trg_compact_bxmatch,core_area_um2,15824.6
kecapi_trg_compact_bxmatch,die_area_um2,16400.7
kecapi_trg_compact_bxmatch,excepted_endpoints,1750
kecapi_trg_compact_bxmatch,exceptions,16
kecapi_trg_compact_bxmatch,hold_slack_ns,0.01103
kecapi_trg_compact_bxmatch,max_delays_ns,1
kecapi_trg_compact_bxmatch,period_ns,1
kecapi_trg_compact_bxmatch,power_mw,33.5609
kecapi_trg_compact_bxmatch,setup_slack_ns,0.038526
kecapi_trg_compact_bxmatch,synth_cells,38528
kecapi_trg_compact_bxmatch,timed_endpoints,34670
kecapi_trg_compact_bxmatch,wire_length_um,300472
kecapi_trg_compact_shortreset,bench_cycles_per_event,25
kecapi_trg_compact_shortreset,bench_latency_cycles,47
kecapi_trg_compact_shortreset,cell_area_um2,6904.3
kecapi_trg_compact_shortreset,core_area_um2,15824.6
kecapi_trg_compact_shortreset,die_area_um2,16400.7
kecapi_trg_compact_shortreset,excepted_endpoints,1754
kecapi_trg_compact_shortreset,exceptions,16
kecapi_trg_compact_shortreset,hold_slack_ns,0.011902
kecapi_trg_compact_shortreset,max_delays_ns,1
kecapi_trg_compact_shortreset,period_ns,1
kecapi_trg_compact_shortreset,power_mw,33.5613
kecapi_trg_compact_shortreset,setup_slack_ns,0.038527
kecapi_trg_compact_shortreset,synth_cells,38595
kecapi_trg_compact_shortreset,timed_endpoints,34678
kecapi_trg_compact_shortreset,wire_length_um,300587
kecapi_trg_compact_status,bench_cycles_per_event,25
kecapi_trg_compact_status,bench_latency_cycles,47
kecapi_trg_compact_status,cell_area_um2,6904.3
kecapi_trg_compact_status,core_area_um2,15824.6
kecapi_trg_compact_status,die_area_um2,16400.7
kecapi_trg_compact_status,excepted_endpoints,1750
kecapi_trg_compact_status,exceptions,16
kecapi_trg_compact_status,hold_slack_ns,0.01103
kecapi_trg_compact_status,max_delays_ns,1
kecapi_trg_compact_status,period_ns,1
kecapi_trg_compact_status,power_mw,33.5609
kecapi_trg_compact_status,setup_slack_ns,0.038529
kecapi_trg_compact_status,synth_cells,38563
kecapi_trg_compact_status,timed_endpoints,34670
kecapi_trg_compact_status,wire_length_um,300538
kecapi_trg_eco,bench_cycles_per_event,25
kecapi_trg_eco,bench_latency_cycles,47
kecapi_trg_eco,cell_area_um2,6862.22
kecapi_trg_eco,core_area_um2,17539.3
kecapi_trg_eco,die_area_um2,18139.1
kecapi_trg_eco,excepted_endpoints,1726
kecapi_trg_eco,exceptions,16
kecapi_trg_eco,hold_slack_ns,0.012227
kecapi_trg_eco,max_delays_ns,1
kecapi_trg_eco,period_ns,1
kecapi_trg_eco,power_mw,49.8737
kecapi_trg_eco,setup_slack_ns,0.035774
kecapi_trg_eco,synth_cells,38457
kecapi_trg_eco,timed_endpoints,34629
kecapi_trg_eco,wire_length_um,296901
kecapi_trg_rev,bench_cycles_per_event,25
kecapi_trg_rev,bench_latency_cycles,47
kecapi_trg_rev,cell_area_um2,6862.22
kecapi_trg_rev,core_area_um2,17539.3
kecapi_trg_rev,die_area_um2,18139.1
kecapi_trg_rev,excepted_endpoints,1754
kecapi_trg_rev,exceptions,16
kecapi_trg_rev,hold_slack_ns,0.012227
kecapi_trg_rev,max_delays_ns,1
kecapi_trg_rev,period_ns,1
kecapi_trg_rev,power_mw,49.8738
kecapi_trg_rev,setup_slack_ns,0.035774
kecapi_trg_rev,synth_cells,38441
kecapi_trg_rev,timed_endpoints,34643
kecapi_trg_rev,wire_length_um,297471
kecapi_trg_shortreset,bench_cycles_per_event,25
kecapi_trg_shortreset,bench_latency_cycles,47
kecapi_trg_shortreset,cell_area_um2,6894.75
kecapi_trg_shortreset,core_area_um2,17539.3
kecapi_trg_shortreset,die_area_um2,18139.1
kecapi_trg_shortreset,excepted_endpoints,1754
kecapi_trg_shortreset,exceptions,16
kecapi_trg_shortreset,hold_slack_ns,0.012825
kecapi_trg_shortreset,max_delays_ns,1
kecapi_trg_shortreset,period_ns,1
kecapi_trg_shortreset,power_mw,33.6152
kecapi_trg_shortreset,setup_slack_ns,0.042995
kecapi_trg_shortreset,synth_cells,38595
kecapi_trg_shortreset,timed_endpoints,34678
kecapi_trg_shortreset,wire_length_um,301917
kecapi_trg_status,bench_cycles_per_event,25
kecapi_trg_status,bench_latency_cycles,47
kecapi_trg_status,cell_area_um2,6894.75
kecapi_trg_status,core_area_um2,17539.3
kecapi_trg_status,die_area_um2,18139.1
kecapi_trg_status,excepted_endpoints,1750
kecapi_trg_status,exceptions,16
kecapi_trg_status,hold_slack_ns,0.012825
kecapi_trg_status,max_delays_ns,1
kecapi_trg_status,period_ns,1
kecapi_trg_status,power_mw,33.6147
kecapi_trg_status,setup_slack_ns,0.042994
kecapi_trg_status,synth_cells,38563
kecapi_trg_status,timed_endpoints,34670
kecapi_trg_status,wire_length_um,301833
