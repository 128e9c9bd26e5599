name,figure,value
sokolov_dll,bench_rx_dwords_per_cycle,8
sokolov_dll,bench_tx5_dwords_per_cycle,8
sokolov_dll,bench_tx_dwords_per_cycle,8
sokolov_dll,cell_area_um2,29113
sokolov_dll,core_area_um2,69415.4
sokolov_dll,die_area_um2,72385
sokolov_dll,excepted_endpoints,608
sokolov_dll,exceptions,24
sokolov_dll,hold_slack_ns,0.006304
sokolov_dll,max_delays_ns,16.9
sokolov_dll,period_ns,1
sokolov_dll,power_mw,262.242
sokolov_dll,setup_slack_ns,0.021496
sokolov_dll,synth_cells,171978
sokolov_dll,timed_endpoints,296745
sokolov_dll,wire_length_um,1.89584e+06
