name,figure,value
yucay_gemv,bench_cycles,34352
yucay_gemv,bench_lane_columns,4
yucay_gemv,bench_outlier_rate_112_rows_1024_columns,1.61
yucay_gemv,bench_outlier_rate_128_rows_1024_columns,1.737
yucay_gemv,bench_outlier_rate_144_rows_1024_columns,1.759
yucay_gemv,bench_outlier_rate_160_rows_1024_columns,1.828
yucay_gemv,bench_outlier_rate_160_rows_512_columns,1.79
yucay_gemv,bench_outlier_rate_16_rows_1024_columns,0.953
yucay_gemv,bench_outlier_rate_208_rows_512_columns,1.88
yucay_gemv,bench_outlier_rate_320_rows_128_columns,1.881
yucay_gemv,bench_outlier_rate_32_rows_1024_columns,1.123
yucay_gemv,bench_outlier_rate_336_rows_128_columns_listed,1.734
yucay_gemv,bench_outlier_rate_384_rows_256_columns,1.945
yucay_gemv,bench_outlier_rate_48_rows_1024_columns,1.224
yucay_gemv,bench_outlier_rate_64_rows_1024_columns,1.312
yucay_gemv,bench_outlier_rate_80_rows_1024_columns,1.464
yucay_gemv,bench_outlier_rate_96_rows_1024_columns,1.552
yucay_gemv,bench_outlier_records_per_cycle,1.966
yucay_gemv,bench_outlier_records_per_cycle_64_rows,1.893
yucay_gemv,bench_tile_cycles,32808
yucay_gemv,bench_tile_end_ns,41344.4
yucay_gemv,bench_tile_start_ns,334.375
yucay_gemv,cell_area_um2,13268.2
yucay_gemv,core_area_um2,49478
yucay_gemv,die_area_um2,51459.7
yucay_gemv,die_aspect_ratio,1.5
yucay_gemv,excepted_endpoints,0
yucay_gemv,exceptions,2
yucay_gemv,hold_slack_ns,0.004892
yucay_gemv,period_ns,1.25
yucay_gemv,power_mw,81.6592
yucay_gemv,setup_slack_ns,0.005794
yucay_gemv,synth_cells,78556
yucay_gemv,tile_cycles_at_8_columns,16404
yucay_gemv,timed_endpoints,62274
yucay_gemv,wire_length_um,785894
yucay_gemv_eco,bench_cycles,34352
yucay_gemv_eco,bench_lane_columns,4
yucay_gemv_eco,bench_outlier_rate_112_rows_1024_columns,1.61
yucay_gemv_eco,bench_outlier_rate_128_rows_1024_columns,1.737
yucay_gemv_eco,bench_outlier_rate_144_rows_1024_columns,1.759
yucay_gemv_eco,bench_outlier_rate_160_rows_1024_columns,1.828
yucay_gemv_eco,bench_outlier_rate_160_rows_512_columns,1.79
yucay_gemv_eco,bench_outlier_rate_16_rows_1024_columns,0.953
yucay_gemv_eco,bench_outlier_rate_208_rows_512_columns,1.88
yucay_gemv_eco,bench_outlier_rate_320_rows_128_columns,1.881
yucay_gemv_eco,bench_outlier_rate_32_rows_1024_columns,1.123
yucay_gemv_eco,bench_outlier_rate_336_rows_128_columns_listed,1.734
yucay_gemv_eco,bench_outlier_rate_384_rows_256_columns,1.945
yucay_gemv_eco,bench_outlier_rate_48_rows_1024_columns,1.224
yucay_gemv_eco,bench_outlier_rate_64_rows_1024_columns,1.312
yucay_gemv_eco,bench_outlier_rate_80_rows_1024_columns,1.464
yucay_gemv_eco,bench_outlier_rate_96_rows_1024_columns,1.552
yucay_gemv_eco,bench_outlier_records_per_cycle,1.966
yucay_gemv_eco,bench_outlier_records_per_cycle_64_rows,1.893
yucay_gemv_eco,bench_tile_cycles,32808
yucay_gemv_eco,bench_tile_end_ns,41344.4
yucay_gemv_eco,bench_tile_start_ns,334.375
yucay_gemv_eco,cell_area_um2,13277.7
yucay_gemv_eco,core_area_um2,49478
yucay_gemv_eco,die_area_um2,51459.7
yucay_gemv_eco,die_aspect_ratio,1.5
yucay_gemv_eco,excepted_endpoints,0
yucay_gemv_eco,exceptions,2
yucay_gemv_eco,hold_slack_ns,0.004045
yucay_gemv_eco,period_ns,1.25
yucay_gemv_eco,power_mw,81.6626
yucay_gemv_eco,setup_slack_ns,0.005718
yucay_gemv_eco,synth_cells,78415
yucay_gemv_eco,tile_cycles_at_8_columns,16404
yucay_gemv_eco,timed_endpoints,62280
yucay_gemv_eco,wire_length_um,788778
