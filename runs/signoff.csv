name,figure,value
head_group,bench_chien_positions,4
head_group,bench_grade_interval_cycles,70
head_group,bench_resume_cycles_max,0
head_group,bench_verdict_latency_cycles,78
head_group,cell_area_um2,985263
head_group,core_area_um2,2.47678e+06
head_group,die_area_um2,2.52202e+06
head_group,excepted_endpoints,660
head_group,exceptions,17
head_group,hold_slack_ns,0.040008
head_group,max_delays_ns,8.333
head_group,period_ns,8.333
head_group,power_mw,42.9721
head_group,setup_slack_ns,0.180291
head_group,synth_cells,40593
head_group,timed_endpoints,38832
head_group,wire_length_um,3.08072e+06
verifier,bench_chien_positions,4
verifier,bench_grade_interval_cycles,70
verifier,bench_resume_cycles_max,0
verifier,bench_verdict_latency_cycles,78
verifier,cell_area_um2,279804
verifier,core_area_um2,1.20199e+07
verifier,die_area_um2,1.20995e+07
verifier,die_aspect,0.660833
verifier,excepted_endpoints,4354
verifier,exceptions,15
verifier,grade_interval_excess_cycles,0
verifier,hold_slack_ns,0.044395
verifier,max_delays_ns,8.333
verifier,period_ns,8.333
verifier,power_mw,196.381
verifier,setup_slack_ns,0.210117
verifier,synth_cells,12996
verifier,timed_endpoints,13250
verifier,verdict_latency_excess_cycles,-2
verifier,wire_length_um,1.63576e+06
verifier_eco1,bench_chien_positions,4
verifier_eco1,bench_grade_interval_cycles,70
verifier_eco1,bench_resume_cycles_max,0
verifier_eco1,bench_verdict_latency_cycles,78
verifier_eco1,cell_area_um2,280648
verifier_eco1,core_area_um2,1.20199e+07
verifier_eco1,die_area_um2,1.20995e+07
verifier_eco1,die_aspect,0.660833
verifier_eco1,excepted_endpoints,4358
verifier_eco1,exceptions,15
verifier_eco1,grade_interval_excess_cycles,0
verifier_eco1,hold_slack_ns,0.042834
verifier_eco1,max_delays_ns,8.333
verifier_eco1,period_ns,8.333
verifier_eco1,power_mw,196.397
verifier_eco1,setup_slack_ns,0.277412
verifier_eco1,synth_cells,13295
verifier_eco1,timed_endpoints,13256
verifier_eco1,verdict_latency_excess_cycles,-2
verifier_eco1,wire_length_um,1.63902e+06
