name,figure,value
rmdec,bench_codeword_cycles,2749
rmdec,cell_area_um2,2.37834e+06
rmdec,core_area_um2,5.71101e+06
rmdec,die_area_um2,5.81719e+06
rmdec,excepted_endpoints,2220
rmdec,exceptions,17
rmdec,hold_slack_ns,0.074262
rmdec,max_delays_ns,8
rmdec,period_ns,8
rmdec,power_mw,62.6281
rmdec,setup_slack_ns,0.81277
rmdec,synth_cells,118621
rmdec,timed_endpoints,75774
rmdec,wire_length_um,9.03365e+06
rmdec_revb,bench_codeword_cycles,2749
rmdec_revb,cell_area_um2,2.37834e+06
rmdec_revb,core_area_um2,5.71101e+06
rmdec_revb,die_area_um2,5.81719e+06
rmdec_revb,excepted_endpoints,2226
rmdec_revb,exceptions,17
rmdec_revb,hold_slack_ns,0.074262
rmdec_revb,max_delays_ns,8
rmdec_revb,period_ns,8
rmdec_revb,power_mw,62.6309
rmdec_revb,setup_slack_ns,0.812727
rmdec_revb,synth_cells,119198
rmdec_revb,timed_endpoints,75784
rmdec_revb,wire_length_um,9.04366e+06
