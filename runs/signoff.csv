name,figure,value
cabac_top,bench_engine_mbin_per_s,859.1
cabac_top,bench_regular_bin_efficiency_pct,96.4
cabac_top,cell_area_um2,17842.9
cabac_top,core_area_um2,39270.7
cabac_top,die_area_um2,40138.9
cabac_top,hold_slack_ns,0.007873
cabac_top,period_ns,1.1765
cabac_top,power_mw,80.0435
cabac_top,setup_slack_ns,0.023511
cabac_top,synth_cells,107987
cabac_top,wire_length_um,843099
