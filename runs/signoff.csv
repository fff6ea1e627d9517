name,figure,value
rmdec,bench_codeword_cycles,2749
rmdec,cell_area_um2,2.41579e+06
rmdec,core_area_um2,5.71101e+06
rmdec,die_area_um2,5.81719e+06
rmdec,excepted_endpoints,2276
rmdec,exceptions,17
rmdec,hold_slack_ns,0.080326
rmdec,max_delays_ns,8
rmdec,period_ns,8
rmdec,power_mw,51.7223
rmdec,setup_slack_ns,1.01385
rmdec,synth_cells,119524
rmdec,timed_endpoints,75956
rmdec,wire_length_um,9.1728e+06
rmdec_revb,bench_codeword_cycles,2749
rmdec_revb,cell_area_um2,2.41579e+06
rmdec_revb,core_area_um2,5.71101e+06
rmdec_revb,die_area_um2,5.81719e+06
rmdec_revb,excepted_endpoints,2282
rmdec_revb,exceptions,17
rmdec_revb,hold_slack_ns,0.080112
rmdec_revb,max_delays_ns,8
rmdec_revb,period_ns,8
rmdec_revb,power_mw,51.7249
rmdec_revb,setup_slack_ns,1.01057
rmdec_revb,synth_cells,120372
rmdec_revb,timed_endpoints,75966
rmdec_revb,wire_length_um,9.18745e+06
