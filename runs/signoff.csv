name,figure,value
head_group,bench_chien_positions,4
head_group,bench_grade_interval_cycles,70
head_group,bench_resume_cycles_max,0
head_group,bench_verdict_latency_cycles,78
head_group,cell_area_um2,995792
head_group,core_area_um2,2.47678e+06
head_group,die_area_um2,2.52202e+06
head_group,excepted_endpoints,660
head_group,exceptions,17
head_group,hold_slack_ns,0.034959
head_group,max_delays_ns,8.333
head_group,period_ns,8.333
head_group,power_mw,43.5528
head_group,setup_slack_ns,0.123666
head_group,synth_cells,40593
head_group,timed_endpoints,38904
head_group,wire_length_um,3.09283e+06
head_group_meco1,bench_chien_positions,4
head_group_meco1,bench_grade_interval_cycles,70
head_group_meco1,bench_resume_cycles_max,0
head_group_meco1,bench_verdict_latency_cycles,78
head_group_meco1,cell_area_um2,995792
head_group_meco1,core_area_um2,2.47678e+06
head_group_meco1,die_area_um2,2.52202e+06
head_group_meco1,excepted_endpoints,660
head_group_meco1,exceptions,17
head_group_meco1,hold_slack_ns,0.034959
head_group_meco1,max_delays_ns,8.333
head_group_meco1,period_ns,8.333
head_group_meco1,power_mw,43.5522
head_group_meco1,setup_slack_ns,0.131447
head_group_meco1,synth_cells,40625
head_group_meco1,timed_endpoints,38904
head_group_meco1,wire_length_um,3.09416e+06
verifier,bench_chien_positions,4
verifier,bench_grade_interval_cycles,70
verifier,bench_resume_cycles_max,0
verifier,bench_verdict_latency_cycles,78
verifier,cell_area_um2,288796
verifier,core_area_um2,1.20199e+07
verifier,die_area_um2,1.20995e+07
verifier,die_aspect,0.660833
verifier,excepted_endpoints,4356
verifier,exceptions,15
verifier,grade_interval_excess_cycles,0
verifier,hold_slack_ns,0.054687
verifier,max_delays_ns,8.333
verifier,period_ns,8.333
verifier,power_mw,200.752
verifier,setup_slack_ns,0.342437
verifier,synth_cells,13295
verifier,timed_endpoints,13283
verifier,verdict_latency_excess_cycles,-2
verifier,wire_length_um,1.66449e+06
verifier_eco2,bench_chien_positions,4
verifier_eco2,bench_grade_interval_cycles,70
verifier_eco2,bench_resume_cycles_max,0
verifier_eco2,bench_verdict_latency_cycles,78
verifier_eco2,cell_area_um2,290048
verifier_eco2,core_area_um2,1.20199e+07
verifier_eco2,die_area_um2,1.20995e+07
verifier_eco2,die_aspect,0.660833
verifier_eco2,excepted_endpoints,4356
verifier_eco2,exceptions,15
verifier_eco2,grade_interval_excess_cycles,0
verifier_eco2,hold_slack_ns,0.066028
verifier_eco2,max_delays_ns,8.333
verifier_eco2,period_ns,8.333
verifier_eco2,power_mw,200.802
verifier_eco2,setup_slack_ns,0.320568
verifier_eco2,synth_cells,12920
verifier_eco2,timed_endpoints,13264
verifier_eco2,verdict_latency_excess_cycles,-2
verifier_eco2,wire_length_um,1.67965e+06
verifier_meco1,bench_chien_positions,4
verifier_meco1,bench_grade_interval_cycles,70
verifier_meco1,bench_resume_cycles_max,0
verifier_meco1,bench_verdict_latency_cycles,78
verifier_meco1,cell_area_um2,288927
verifier_meco1,core_area_um2,1.20199e+07
verifier_meco1,die_area_um2,1.20995e+07
verifier_meco1,die_aspect,0.660833
verifier_meco1,excepted_endpoints,4356
verifier_meco1,exceptions,15
verifier_meco1,grade_interval_excess_cycles,0
verifier_meco1,hold_slack_ns,0.054591
verifier_meco1,max_delays_ns,8.333
verifier_meco1,period_ns,8.333
verifier_meco1,power_mw,200.75
verifier_meco1,setup_slack_ns,0.333876
verifier_meco1,synth_cells,13295
verifier_meco1,timed_endpoints,13283
verifier_meco1,verdict_latency_excess_cycles,-2
verifier_meco1,wire_length_um,1.66425e+06
