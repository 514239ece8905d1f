# Placement settings

set PLACE_DENSITY 0.62
set PLACE_KEEP_RESIZE 0
set PORT_BUFFER BUFx2_ASAP7_75t_R

# Timing of the placed design: 5% on-chip variation and the setup uncertainty
set TIMING_DERATE 0.05
set SETUP_UNCERTAINTY 30
set REPORT_CLOCKS {rx_clk cl_clk reg_clk}

# Trees of the control nets: loads of a leaf buffer, buffers of a branch,
# and the nets that get one
set CONTROL_RESET_FLOPS {u_rst_*.reset*}

# Registered copies of the rx reset, one in each unit, and the flops of the
# synchronizer that drives them
set CONTROL_RESET_COPIES {rx_reset_*}
set CONTROL_RESET_SOURCE {u_rst_rx.*}
set CONTROL_MIN_LOADS 64
set CONTROL_LEAF_LOADS 40
set CONTROL_BRANCHES 12
set CONTROL_LEAF_CELL BUFx4_ASAP7_75t_R
set CONTROL_BRANCH_CELL BUFx8_ASAP7_75t_R
set CONTROL_PORT_INVERTER INVx6_ASAP7_75t_R
set CONTROL_REST_BUFFER BUFx4_ASAP7_75t_R
set CONTROL_PORT_BUFFER BUFx2_ASAP7_75t_R
set CONTROL_PORT_LOADS 40
