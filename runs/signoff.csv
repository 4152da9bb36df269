name,figure,value
abe_part,bench_pair_cycles,136
abe_part,bench_snapshot_cycles,4389
abe_part,cell_area_um2,408657
abe_part,core_area_um2,1.15702e+06
abe_part,die_area_um2,1.17544e+06
abe_part,excepted_endpoints,0
abe_part,exceptions,9
abe_part,hold_slack_ns,0.030908
abe_part,period_ns,7.272
abe_part,power_mw,12.8441
abe_part,setup_slack_ns,-0.722351
abe_part,synth_cells,20186
abe_part,timed_endpoints,17043
abe_part,wire_length_um,1.41452e+06
