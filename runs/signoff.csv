name,figure,value
rmdec,bench_codeword_cycles,2749
rmdec,cell_area_um2,2.46883e+06
rmdec,core_area_um2,5.71101e+06
rmdec,die_area_um2,5.81719e+06
rmdec,excepted_endpoints,2308
rmdec,exceptions,17
rmdec,hold_slack_ns,0.07869
rmdec,max_delays_ns,14.666
rmdec,period_ns,8
rmdec,power_mw,52.2701
rmdec,setup_slack_ns,0.791292
rmdec,synth_cells,120949
rmdec,timed_endpoints,76118
rmdec,wire_length_um,8.95788e+06
rmdec_150,bench_codeword_cycles,2749
rmdec_150,cell_area_um2,2.46883e+06
rmdec_150,core_area_um2,5.71101e+06
rmdec_150,die_area_um2,5.81719e+06
rmdec_150,excepted_endpoints,2308
rmdec_150,exceptions,17
rmdec_150,hold_slack_ns,0.07869
rmdec_150,max_delays_ns,6.666
rmdec_150,period_ns,6.666
rmdec_150,power_mw,62.4961
rmdec_150,setup_slack_ns,0.133813
rmdec_150,synth_cells,120949
rmdec_150,timed_endpoints,76118
rmdec_150,wire_length_um,8.95788e+06
rmdec_revb,bench_codeword_cycles,2749
rmdec_revb,cell_area_um2,2.46883e+06
rmdec_revb,core_area_um2,5.71101e+06
rmdec_revb,die_area_um2,5.81719e+06
rmdec_revb,excepted_endpoints,2316
rmdec_revb,exceptions,17
rmdec_revb,hold_slack_ns,0.07869
rmdec_revb,max_delays_ns,14.666
rmdec_revb,period_ns,8
rmdec_revb,power_mw,52.2722
rmdec_revb,setup_slack_ns,0.791224
rmdec_revb,synth_cells,120796
rmdec_revb,timed_endpoints,76128
rmdec_revb,wire_length_um,8.97034e+06
rmdec_revb_150,bench_codeword_cycles,2749
rmdec_revb_150,cell_area_um2,2.46883e+06
rmdec_revb_150,core_area_um2,5.71101e+06
rmdec_revb_150,die_area_um2,5.81719e+06
rmdec_revb_150,excepted_endpoints,2316
rmdec_revb_150,exceptions,17
rmdec_revb_150,hold_slack_ns,0.07869
rmdec_revb_150,max_delays_ns,6.666
rmdec_revb_150,period_ns,6.666
rmdec_revb_150,power_mw,62.485
rmdec_revb_150,setup_slack_ns,0.133813
rmdec_revb_150,synth_cells,120796
rmdec_revb_150,timed_endpoints,76128
rmdec_revb_150,wire_length_um,8.97034e+06
