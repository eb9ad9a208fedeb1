name,figure,value
cabac_top,bench_engine_mbin_per_s,859.1
cabac_top,bench_regular_bin_efficiency_pct,96.4
cabac_top,cell_area_um2,18008.2
cabac_top,core_area_um2,39270.7
cabac_top,die_area_um2,40138.9
cabac_top,excepted_endpoints,1036
cabac_top,exceptions,28
cabac_top,hold_slack_ns,0.008909
cabac_top,max_delays_ns,1.176
cabac_top,period_ns,1.1765
cabac_top,power_mw,80.2663
cabac_top,setup_slack_ns,0.013024
cabac_top,synth_cells,105089
cabac_top,timed_endpoints,58632
cabac_top,wire_length_um,862251
cabac_top_revb,bench_engine_mbin_per_s,859.1
cabac_top_revb,bench_regular_bin_efficiency_pct,96.4
cabac_top_revb,cell_area_um2,18010.2
cabac_top_revb,core_area_um2,39270.7
cabac_top_revb,die_area_um2,40138.9
cabac_top_revb,excepted_endpoints,1036
cabac_top_revb,exceptions,28
cabac_top_revb,hold_slack_ns,0.004542
cabac_top_revb,max_delays_ns,1.176
cabac_top_revb,moved_share,2.11414e-05
cabac_top_revb,period_ns,1.1765
cabac_top_revb,power_mw,80.2682
cabac_top_revb,setup_slack_ns,0.013092
cabac_top_revb,synth_cells,105089
cabac_top_revb,timed_endpoints,58632
cabac_top_revb,wire_length_um,862281
