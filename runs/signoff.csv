name,figure,value
fdg,bench_delays_per_cycle,8
fdg,bench_stream_end_ns,35471.5
fdg,bench_stream_start_ns,33193.9
fdg,cell_area_um2,434509
fdg,core_area_um2,4.49049e+06
fdg,die_area_um2,4.5328e+06
fdg,excepted_endpoints,1980
fdg,exceptions,19
fdg,hold_slack_ns,0.040055
fdg,max_delays_ns,7.14
fdg,multicycles,3
fdg,period_ns,7.14
fdg,power_mw,199.173
fdg,setup_slack_ns,0.234171
fdg,synth_cells,16947
fdg,timed_endpoints,17564
fdg,wire_length_um,3.70118e+06
fdg_tile,bench_delays_per_cycle,2
fdg_tile,bench_stream_end_ns,2638.2
fdg_tile,bench_stream_start_ns,353.4
fdg_tile,cell_area_um2,235395
fdg_tile,core_area_um2,372788
fdg_tile,die_area_um2,383606
fdg_tile,excepted_endpoints,0
fdg_tile,exceptions,3
fdg_tile,hold_slack_ns,0.042008
fdg_tile,period_ns,7.14
fdg_tile,power_mw,29.1873
fdg_tile,setup_slack_ns,1.27623
fdg_tile,synth_cells,13714
fdg_tile,timed_endpoints,6582
fdg_tile,wire_length_um,512885
