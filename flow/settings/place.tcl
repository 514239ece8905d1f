# Placement settings

set PLACE_DENSITY 0.62
set PLACE_KEEP_RESIZE 0
set PORT_BUFFER BUFx2_ASAP7_75t_R

# Timing of the placed design: 5% on-chip variation and the setup uncertainty
set TIMING_DERATE 0.05
set SETUP_UNCERTAINTY 30
set REPORT_CLOCKS {rx_clk cl_clk reg_clk}
