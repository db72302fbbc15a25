name,figure,value
ovada_tdfe,bench_afe_msps,44.162
ovada_tdfe,bench_dsp_msps,32.769
ovada_tdfe,bench_lms_step_cycles,8.02
ovada_tdfe,bench_power_end_ns,950525
ovada_tdfe,bench_power_start_ns,780325
ovada_tdfe,cell_area_um2,1.1379e+06
ovada_tdfe,core_area_um2,4.36463e+06
ovada_tdfe,core_power_mw,44.2102
ovada_tdfe,die_area_um2,8.2944e+06
ovada_tdfe,excepted_endpoints,1088
ovada_tdfe,exceptions,15
ovada_tdfe,hold_slack_ns,0.070863
ovada_tdfe,max_delays_ns,8.51
ovada_tdfe,period_ns,8.51
ovada_tdfe,power_mw,97.6767
ovada_tdfe,setup_slack_ns,0.25349
ovada_tdfe,synth_cells,50025
ovada_tdfe,timed_endpoints,84463
ovada_tdfe,wire_length_um,4.3304e+06
ovada_tdfe_eco,bench_afe_msps,44.162
ovada_tdfe_eco,bench_dsp_msps,32.769
ovada_tdfe_eco,bench_lms_step_cycles,8.02
ovada_tdfe_eco,bench_power_end_ns,950525
ovada_tdfe_eco,bench_power_start_ns,780325
ovada_tdfe_eco,cell_area_um2,1.14858e+06
ovada_tdfe_eco,core_area_um2,4.36463e+06
ovada_tdfe_eco,core_power_mw,43.8232
ovada_tdfe_eco,die_area_um2,8.2944e+06
ovada_tdfe_eco,excepted_endpoints,1088
ovada_tdfe_eco,exceptions,15
ovada_tdfe_eco,hold_slack_ns,0.068534
ovada_tdfe_eco,max_delays_ns,8.51
ovada_tdfe_eco,period_ns,8.51
ovada_tdfe_eco,power_mw,97.291
ovada_tdfe_eco,setup_slack_ns,0.16948
ovada_tdfe_eco,synth_cells,49989
ovada_tdfe_eco,timed_endpoints,84525
ovada_tdfe_eco,wire_length_um,4.44932e+06
