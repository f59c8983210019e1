name,figure,value
jacamar_dsra,bench_desc_per_cycle,1
jacamar_dsra,bench_full_load_end_ns,4813.9
jacamar_dsra,bench_full_load_start_ns,4093.8
jacamar_dsra,bench_grant_latency_cycles,6
jacamar_dsra,bench_idle_end_ns,3357.6
jacamar_dsra,bench_idle_start_ns,357.6
jacamar_dsra,bench_quarter_load_end_ns,4971.4
jacamar_dsra,bench_quarter_load_start_ns,3471.3
jacamar_dsra,bench_queues,256
jacamar_dsra,bench_recalc_sweep_cycles,535
jacamar_dsra,cell_area_um2,8549.61
jacamar_dsra,core_area_um2,39541
jacamar_dsra,die_area_um2,41313.9
jacamar_dsra,excepted_endpoints,378
jacamar_dsra,exceptions,16
jacamar_dsra,hold_slack_ns,0.006886
jacamar_dsra,max_delays_ns,1.25
jacamar_dsra,period_ns,1.25
jacamar_dsra,power_mw,64.7662
jacamar_dsra,recalc_sweep_overhead_cycles,279
jacamar_dsra,setup_slack_ns,0.061397
jacamar_dsra,synth_cells,39124
jacamar_dsra,timed_endpoints,96759
jacamar_dsra,wire_length_um,428576
jacamar_dsra_900,bench_desc_per_cycle,1
jacamar_dsra_900,bench_full_load_end_ns,4646
jacamar_dsra_900,bench_full_load_start_ns,4005.5
jacamar_dsra_900,bench_grant_latency_cycles,6
jacamar_dsra_900,bench_idle_end_ns,3022.5
jacamar_dsra_900,bench_idle_start_ns,353.7
jacamar_dsra_900,bench_quarter_load_end_ns,4689.4
jacamar_dsra_900,bench_quarter_load_start_ns,3355
jacamar_dsra_900,bench_queues,256
jacamar_dsra_900,bench_recalc_sweep_cycles,535
jacamar_dsra_900,cell_area_um2,8649.79
jacamar_dsra_900,core_area_um2,39541
jacamar_dsra_900,die_area_um2,41313.9
jacamar_dsra_900,excepted_endpoints,378
jacamar_dsra_900,exceptions,16
jacamar_dsra_900,hold_slack_ns,0.007896
jacamar_dsra_900,max_delays_ns,1.111
jacamar_dsra_900,period_ns,1.111
jacamar_dsra_900,power_mw,71.7789
jacamar_dsra_900,recalc_sweep_overhead_cycles,279
jacamar_dsra_900,setup_slack_ns,0.015624
jacamar_dsra_900,synth_cells,40552
jacamar_dsra_900,timed_endpoints,96766
jacamar_dsra_900,wire_length_um,421585
jacamar_dsra_eco1,bench_desc_per_cycle,1
jacamar_dsra_eco1,bench_full_load_end_ns,4823.9
jacamar_dsra_eco1,bench_full_load_start_ns,4103.9
jacamar_dsra_eco1,bench_grant_latency_cycles,6
jacamar_dsra_eco1,bench_idle_end_ns,3367.6
jacamar_dsra_eco1,bench_idle_start_ns,367.6
jacamar_dsra_eco1,bench_quarter_load_end_ns,4981.4
jacamar_dsra_eco1,bench_quarter_load_start_ns,3481.3
jacamar_dsra_eco1,bench_queues,256
jacamar_dsra_eco1,bench_recalc_sweep_cycles,535
jacamar_dsra_eco1,cell_area_um2,8572.22
jacamar_dsra_eco1,core_area_um2,39541
jacamar_dsra_eco1,die_area_um2,41313.9
jacamar_dsra_eco1,excepted_endpoints,378
jacamar_dsra_eco1,exceptions,16
jacamar_dsra_eco1,hold_slack_ns,0.008915
jacamar_dsra_eco1,max_delays_ns,1.25
jacamar_dsra_eco1,period_ns,1.25
jacamar_dsra_eco1,power_mw,63.9306
jacamar_dsra_eco1,recalc_sweep_overhead_cycles,279
jacamar_dsra_eco1,setup_slack_ns,0.069224
jacamar_dsra_eco1,synth_cells,39415
jacamar_dsra_eco1,timed_endpoints,96766
jacamar_dsra_eco1,wire_length_um,435702
