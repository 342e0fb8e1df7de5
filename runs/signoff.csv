name,figure,value
eru,bench_rates_per_interval,4096
eru,cell_area_um2,5286.49
eru,core_area_um2,160255
eru,die_area_um2,161296
eru,excepted_endpoints,328
eru,exceptions,12
eru,hold_slack_ns,0.008049
eru,max_delays_ns,1.2047
eru,period_ns,1.2047
eru,power_at_view_mw,195.757
eru,power_mw,279.277
eru,setup_slack_ns,0.018287
eru,synth_cells,29309
eru,timed_endpoints,68053
eru,wire_length_um,355077
rate_partition,bench_rates_per_interval,512
rate_partition,cell_area_um2,5002.46
rate_partition,core_area_um2,16016.5
rate_partition,die_area_um2,16291.2
rate_partition,excepted_endpoints,0
rate_partition,exceptions,6
rate_partition,hold_slack_ns,0.007908
rate_partition,period_ns,1.2047
rate_partition,power_at_view_mw,23.1263
rate_partition,power_mw,33.5663
rate_partition,setup_slack_ns,0.014167
rate_partition,synth_cells,34562
rate_partition,timed_endpoints,28452
rate_partition,wire_length_um,199440
