name,figure,value
caracal_frm,bench_client_gbps,123.781
caracal_frm,cell_area_um2,7246.22
caracal_frm,core_area_um2,17454.6
caracal_frm,die_area_um2,18064.6
caracal_frm,excepted_endpoints,1595
caracal_frm,exceptions,30
caracal_frm,hold_slack_ns,0.005575
caracal_frm,max_delays_ns,7.941
caracal_frm,period_ns,0.941
caracal_frm,power_mw,31.6306
caracal_frm,setup_slack_ns,0.10659
caracal_frm,synth_cells,35281
caracal_frm,timed_endpoints,49368
caracal_frm,wire_length_um,262197
