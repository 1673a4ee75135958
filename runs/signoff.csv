name,figure,value
giglio_llc,bench_bank_latency_clk,8
giglio_llc,bench_lookups_per_clk,0.75
giglio_llc,cell_area_um2,11410.4
giglio_llc,core_area_um2,99034.6
giglio_llc,die_area_um2,101829
giglio_llc,excepted_endpoints,4
giglio_llc,exceptions,5
giglio_llc,hold_slack_ns,0.008863
giglio_llc,max_delays_ns,8
giglio_llc,period_ns,1.111
giglio_llc,power_mw,81.9483
giglio_llc,setup_slack_ns,0.061608
giglio_llc,synth_cells,47791
giglio_llc,timed_endpoints,76807
giglio_llc,wire_length_um,1.01364e+06
giglio_llc_1ghz,bench_bank_latency_clk,8
giglio_llc_1ghz,bench_lookups_per_clk,0.75
giglio_llc_1ghz,cell_area_um2,11705.7
giglio_llc_1ghz,core_area_um2,99034.6
giglio_llc_1ghz,die_area_um2,101829
giglio_llc_1ghz,excepted_endpoints,4
giglio_llc_1ghz,exceptions,5
giglio_llc_1ghz,hold_slack_ns,0.004851
giglio_llc_1ghz,max_delays_ns,8
giglio_llc_1ghz,period_ns,1
giglio_llc_1ghz,power_mw,87.7998
giglio_llc_1ghz,setup_slack_ns,0.047464
giglio_llc_1ghz,synth_cells,47802
giglio_llc_1ghz,timed_endpoints,77574
giglio_llc_1ghz,wire_length_um,1.03422e+06
giglio_llc_1ghz_eco3,bench_bank_latency_clk,8
giglio_llc_1ghz_eco3,bench_lookups_per_clk,0.75
giglio_llc_1ghz_eco3,cell_area_um2,11705.8
giglio_llc_1ghz_eco3,core_area_um2,99034.6
giglio_llc_1ghz_eco3,die_area_um2,101829
giglio_llc_1ghz_eco3,excepted_endpoints,4
giglio_llc_1ghz_eco3,exceptions,5
giglio_llc_1ghz_eco3,hold_slack_ns,0.004851
giglio_llc_1ghz_eco3,max_delays_ns,8
giglio_llc_1ghz_eco3,period_ns,1
giglio_llc_1ghz_eco3,power_mw,87.7998
giglio_llc_1ghz_eco3,setup_slack_ns,0.047465
giglio_llc_1ghz_eco3,synth_cells,47506
giglio_llc_1ghz_eco3,timed_endpoints,77574
giglio_llc_1ghz_eco3,wire_length_um,1.03432e+06
giglio_llc_1ghz_eco4,bench_bank_latency_clk,8
giglio_llc_1ghz_eco4,bench_lookups_per_clk,0.75
giglio_llc_1ghz_eco4,cell_area_um2,11705.8
giglio_llc_1ghz_eco4,core_area_um2,99034.6
giglio_llc_1ghz_eco4,die_area_um2,101829
giglio_llc_1ghz_eco4,excepted_endpoints,4
giglio_llc_1ghz_eco4,exceptions,5
giglio_llc_1ghz_eco4,hold_slack_ns,0.005125
giglio_llc_1ghz_eco4,max_delays_ns,8
giglio_llc_1ghz_eco4,period_ns,1
giglio_llc_1ghz_eco4,power_mw,87.8006
giglio_llc_1ghz_eco4,setup_slack_ns,0.047465
giglio_llc_1ghz_eco4,synth_cells,47506
giglio_llc_1ghz_eco4,timed_endpoints,77574
giglio_llc_1ghz_eco4,wire_length_um,1.03432e+06
giglio_llc_2m,bench_bank_latency_clk,8
giglio_llc_2m,bench_lookups_per_clk,0.75
giglio_llc_2m,cell_area_um2,14809.8
giglio_llc_2m,core_area_um2,128814
giglio_llc_2m,die_area_um2,132111
giglio_llc_2m,excepted_endpoints,4
giglio_llc_2m,exceptions,5
giglio_llc_2m,hold_slack_ns,0.00576
giglio_llc_2m,max_delays_ns,8
giglio_llc_2m,period_ns,1.111
giglio_llc_2m,power_mw,107.399
giglio_llc_2m,setup_slack_ns,0.120434
giglio_llc_2m,synth_cells,59323
giglio_llc_2m,timed_endpoints,95411
giglio_llc_2m,wire_length_um,1.37284e+06
giglio_llc_2m_eco3,bench_bank_latency_clk,8
giglio_llc_2m_eco3,bench_lookups_per_clk,0.75
giglio_llc_2m_eco3,cell_area_um2,14810.4
giglio_llc_2m_eco3,core_area_um2,128814
giglio_llc_2m_eco3,die_area_um2,132111
giglio_llc_2m_eco3,excepted_endpoints,4
giglio_llc_2m_eco3,exceptions,5
giglio_llc_2m_eco3,hold_slack_ns,0.005528
giglio_llc_2m_eco3,max_delays_ns,8
giglio_llc_2m_eco3,period_ns,1.111
giglio_llc_2m_eco3,power_mw,107.399
giglio_llc_2m_eco3,setup_slack_ns,0.120431
giglio_llc_2m_eco3,synth_cells,59514
giglio_llc_2m_eco3,timed_endpoints,95411
giglio_llc_2m_eco3,wire_length_um,1.37299e+06
giglio_llc_eco1,bench_bank_latency_clk,8
giglio_llc_eco1,bench_lookups_per_clk,0.75
giglio_llc_eco1,cell_area_um2,11609.4
giglio_llc_eco1,core_area_um2,99034.6
giglio_llc_eco1,die_area_um2,101829
giglio_llc_eco1,excepted_endpoints,4
giglio_llc_eco1,exceptions,5
giglio_llc_eco1,hold_slack_ns,0.007288
giglio_llc_eco1,max_delays_ns,8
giglio_llc_eco1,period_ns,1.111
giglio_llc_eco1,power_mw,82.2525
giglio_llc_eco1,setup_slack_ns,0.05505
giglio_llc_eco1,synth_cells,47626
giglio_llc_eco1,timed_endpoints,77559
giglio_llc_eco1,wire_length_um,1.02423e+06
giglio_llc_eco2,bench_bank_latency_clk,8
giglio_llc_eco2,bench_lookups_per_clk,0.75
giglio_llc_eco2,cell_area_um2,11609.4
giglio_llc_eco2,core_area_um2,99034.6
giglio_llc_eco2,die_area_um2,101829
giglio_llc_eco2,excepted_endpoints,4
giglio_llc_eco2,exceptions,5
giglio_llc_eco2,hold_slack_ns,0.007941
giglio_llc_eco2,max_delays_ns,8
giglio_llc_eco2,period_ns,1.111
giglio_llc_eco2,power_mw,82.2537
giglio_llc_eco2,setup_slack_ns,0.0491
giglio_llc_eco2,synth_cells,47540
giglio_llc_eco2,timed_endpoints,77565
giglio_llc_eco2,wire_length_um,1.02467e+06
giglio_llc_eco3,bench_bank_latency_clk,8
giglio_llc_eco3,bench_lookups_per_clk,0.75
giglio_llc_eco3,cell_area_um2,11609.5
giglio_llc_eco3,core_area_um2,99034.6
giglio_llc_eco3,die_area_um2,101829
giglio_llc_eco3,excepted_endpoints,4
giglio_llc_eco3,exceptions,5
giglio_llc_eco3,hold_slack_ns,0.007941
giglio_llc_eco3,max_delays_ns,8
giglio_llc_eco3,period_ns,1.111
giglio_llc_eco3,power_mw,82.2537
giglio_llc_eco3,setup_slack_ns,0.049051
giglio_llc_eco3,synth_cells,47620
giglio_llc_eco3,timed_endpoints,77565
giglio_llc_eco3,wire_length_um,1.02473e+06
