name,figure,value
skikda_mee,bench_hash_lanes,2
skikda_mee,bench_lookup_cycles,6
skikda_mee,bench_sustained_cycles,2040
skikda_mee,bench_sustained_lines,511
skikda_mee,cell_area_um2,25853.8
skikda_mee,core_area_um2,72333.1
skikda_mee,die_area_um2,77157.4
skikda_mee,excepted_endpoints,538
skikda_mee,exceptions,16
skikda_mee,hold_slack_ns,-0.06419
skikda_mee,max_delays_ns,2.909
skikda_mee,period_ns,0.909
skikda_mee,power_mw,134.255
skikda_mee,setup_slack_ns,-0.249044
skikda_mee,synth_cells,140522
skikda_mee,timed_endpoints,143834
skikda_mee,verify_cycles_x_lanes,7.98434
skikda_mee,wire_length_um,2.63258e+06
skikda_mee_drain,bench_hash_lanes,2
skikda_mee_drain,bench_lookup_cycles,6
skikda_mee_drain,bench_sustained_cycles,2040
skikda_mee_drain,bench_sustained_lines,511
skikda_mee_drain,cell_area_um2,25854
skikda_mee_drain,core_area_um2,72333.1
skikda_mee_drain,die_area_um2,77157.4
skikda_mee_drain,excepted_endpoints,538
skikda_mee_drain,exceptions,16
skikda_mee_drain,hold_slack_ns,-0.06419
skikda_mee_drain,max_delays_ns,2.909
skikda_mee_drain,period_ns,0.909
skikda_mee_drain,power_mw,134.255
skikda_mee_drain,setup_slack_ns,-0.249044
skikda_mee_drain,synth_cells,141067
skikda_mee_drain,timed_endpoints,143834
skikda_mee_drain,verify_cycles_x_lanes,7.98434
skikda_mee_drain,wire_length_um,2.63267e+06
