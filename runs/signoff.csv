name,figure,value
conilon_dbt,bench_drain_cycles,2053
conilon_dbt,bench_intake_writes_per_cycle,4
conilon_dbt,bench_release_latency_cycles,6
conilon_dbt,cell_area_um2,7895.68
conilon_dbt,core_area_um2,37294.5
conilon_dbt,die_area_um2,39366
conilon_dbt,excepted_endpoints,452
conilon_dbt,exceptions,10
conilon_dbt,hold_slack_ns,0.008598
conilon_dbt,max_delays_ns,1.176
conilon_dbt,period_ns,1.176
conilon_dbt,power_mw,54.8665
conilon_dbt,setup_slack_ns,0.144575
conilon_dbt,synth_cells,40165
conilon_dbt,timed_endpoints,47250
conilon_dbt,wire_length_um,779958
conilon_dbt_eco1,bench_drain_cycles,2053
conilon_dbt_eco1,bench_intake_writes_per_cycle,4
conilon_dbt_eco1,bench_release_latency_cycles,6
conilon_dbt_eco1,cell_area_um2,7908.37
conilon_dbt_eco1,core_area_um2,37294.5
conilon_dbt_eco1,die_area_um2,39366
conilon_dbt_eco1,excepted_endpoints,456
conilon_dbt_eco1,exceptions,10
conilon_dbt_eco1,hold_slack_ns,0.008949
conilon_dbt_eco1,max_delays_ns,1.176
conilon_dbt_eco1,period_ns,1.176
conilon_dbt_eco1,power_mw,54.9195
conilon_dbt_eco1,setup_slack_ns,0.040907
conilon_dbt_eco1,synth_cells,40360
conilon_dbt_eco1,timed_endpoints,47258
conilon_dbt_eco1,wire_length_um,785112
conilon_dbt_g1000,bench_drain_cycles,2053
conilon_dbt_g1000,bench_intake_writes_per_cycle,4
conilon_dbt_g1000,bench_release_latency_cycles,6
conilon_dbt_g1000,cell_area_um2,8035.07
conilon_dbt_g1000,core_area_um2,37294.5
conilon_dbt_g1000,die_area_um2,39366
conilon_dbt_g1000,excepted_endpoints,456
conilon_dbt_g1000,exceptions,10
conilon_dbt_g1000,hold_slack_ns,0.009827
conilon_dbt_g1000,max_delays_ns,1
conilon_dbt_g1000,period_ns,1
conilon_dbt_g1000,power_mw,64.8326
conilon_dbt_g1000,setup_slack_ns,0.101173
conilon_dbt_g1000,synth_cells,40066
conilon_dbt_g1000,timed_endpoints,47258
conilon_dbt_g1000,wire_length_um,730898
conilon_dbt_spares,bench_drain_cycles,2053
conilon_dbt_spares,bench_intake_writes_per_cycle,4
conilon_dbt_spares,bench_release_latency_cycles,6
conilon_dbt_spares,cell_area_um2,7891.77
conilon_dbt_spares,core_area_um2,37294.5
conilon_dbt_spares,die_area_um2,39366
conilon_dbt_spares,excepted_endpoints,456
conilon_dbt_spares,exceptions,10
conilon_dbt_spares,hold_slack_ns,0.010176
conilon_dbt_spares,max_delays_ns,1
conilon_dbt_spares,period_ns,1
conilon_dbt_spares,power_mw,64.8368
conilon_dbt_spares,setup_slack_ns,0.074922
conilon_dbt_spares,synth_cells,40110
conilon_dbt_spares,timed_endpoints,47374
conilon_dbt_spares,wire_length_um,717071
conilon_dbt_spares_850,bench_drain_cycles,2053
conilon_dbt_spares_850,bench_intake_writes_per_cycle,4
conilon_dbt_spares_850,bench_release_latency_cycles,6
conilon_dbt_spares_850,cell_area_um2,7891.77
conilon_dbt_spares_850,core_area_um2,37294.5
conilon_dbt_spares_850,die_area_um2,39366
conilon_dbt_spares_850,excepted_endpoints,456
conilon_dbt_spares_850,exceptions,10
conilon_dbt_spares_850,hold_slack_ns,0.010176
conilon_dbt_spares_850,max_delays_ns,1.176
conilon_dbt_spares_850,period_ns,1.176
conilon_dbt_spares_850,power_mw,54.8501
conilon_dbt_spares_850,setup_slack_ns,0.168893
conilon_dbt_spares_850,synth_cells,40110
conilon_dbt_spares_850,timed_endpoints,47374
conilon_dbt_spares_850,wire_length_um,717071
