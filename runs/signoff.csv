name,figure,value
caracal_frm,bench_client_gbps,123.781
caracal_frm,cell_area_um2,7246.22
caracal_frm,core_area_um2,17454.6
caracal_frm,die_area_um2,18064.6
caracal_frm,excepted_endpoints,1428
caracal_frm,exceptions,29
caracal_frm,hold_slack_ns,0.005649
caracal_frm,max_delays_ns,7.941
caracal_frm,period_ns,0.941
caracal_frm,power_mw,31.6324
caracal_frm,setup_slack_ns,0.106559
caracal_frm,synth_cells,35719
caracal_frm,timed_endpoints,49539
caracal_frm,wire_length_um,263406
