name,figure,value
caracal_frm,bench_client_gbps,123.794
caracal_frm,cell_area_um2,7267.31
caracal_frm,core_area_um2,17454.6
caracal_frm,die_area_um2,18064.6
caracal_frm,excepted_endpoints,1300
caracal_frm,exceptions,28
caracal_frm,hold_slack_ns,0.010038
caracal_frm,max_delays_ns,7.8
caracal_frm,period_ns,0.8
caracal_frm,power_mw,33.4617
caracal_frm,setup_slack_ns,0.076533
caracal_frm,synth_cells,35718
caracal_frm,timed_endpoints,50351
caracal_frm,wire_length_um,248817
caracal_frm_square,bench_client_gbps,123.794
caracal_frm_square,cell_area_um2,7268.87
caracal_frm_square,core_area_um2,17517.6
caracal_frm_square,die_area_um2,18094
caracal_frm_square,excepted_endpoints,1300
caracal_frm_square,exceptions,28
caracal_frm_square,hold_slack_ns,0.00915
caracal_frm_square,max_delays_ns,7.8
caracal_frm_square,period_ns,0.8
caracal_frm_square,power_mw,33.4671
caracal_frm_square,setup_slack_ns,0.108676
caracal_frm_square,synth_cells,35718
caracal_frm_square,timed_endpoints,50351
caracal_frm_square,wire_length_um,250793
