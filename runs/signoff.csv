name,figure,value
pampero_sic,bench_iteration_cycles,1314
pampero_sic,bench_lanes,2
pampero_sic,bench_short_iteration_cycles,1215
pampero_sic,bench_subslot_cycles,13509
pampero_sic,cell_area_um2,734969
pampero_sic,core_area_um2,4.60481e+06
pampero_sic,die_area_um2,4.64923e+06
pampero_sic,excepted_endpoints,1093
pampero_sic,exceptions,24
pampero_sic,hold_slack_ns,0.096756
pampero_sic,iteration_budget_cycles,-310
pampero_sic,max_delays_ns,24.4
pampero_sic,period_ns,11.111
pampero_sic,power_mw,82.5063
pampero_sic,setup_slack_ns,0.40528
pampero_sic,short_iteration_budget_cycles,-409
pampero_sic,synth_cells,51815
pampero_sic,timed_endpoints,53161
pampero_sic,wire_length_um,4.58765e+06
pampero_sic_eco,bench_iteration_cycles,1314
pampero_sic_eco,bench_lanes,2
pampero_sic_eco,bench_short_iteration_cycles,1215
pampero_sic_eco,bench_subslot_cycles,13509
pampero_sic_eco,cell_area_um2,721860
pampero_sic_eco,core_area_um2,4.59124e+06
pampero_sic_eco,die_area_um2,4.6356e+06
pampero_sic_eco,excepted_endpoints,952
pampero_sic_eco,exceptions,23
pampero_sic_eco,hold_slack_ns,0.134317
pampero_sic_eco,iteration_budget_cycles,-310
pampero_sic_eco,max_delays_ns,24.4
pampero_sic_eco,period_ns,11.111
pampero_sic_eco,power_mw,82.6789
pampero_sic_eco,setup_slack_ns,0.628236
pampero_sic_eco,short_iteration_budget_cycles,-409
pampero_sic_eco,synth_cells,51108
pampero_sic_eco,timed_endpoints,53043
pampero_sic_eco,wire_length_um,3.95359e+06
pampero_sic_north,bench_iteration_cycles,1314
pampero_sic_north,bench_lanes,2
pampero_sic_north,bench_short_iteration_cycles,1215
pampero_sic_north,bench_subslot_cycles,13509
pampero_sic_north,cell_area_um2,724173
pampero_sic_north,core_area_um2,4.60481e+06
pampero_sic_north,die_area_um2,4.64923e+06
pampero_sic_north,excepted_endpoints,1093
pampero_sic_north,exceptions,24
pampero_sic_north,hold_slack_ns,0.119907
pampero_sic_north,iteration_budget_cycles,-310
pampero_sic_north,max_delays_ns,24.4
pampero_sic_north,period_ns,11.111
pampero_sic_north,power_mw,82.4304
pampero_sic_north,setup_slack_ns,0.368686
pampero_sic_north,short_iteration_budget_cycles,-409
pampero_sic_north,synth_cells,51815
pampero_sic_north,timed_endpoints,53091
pampero_sic_north,wire_length_um,4.30534e+06
