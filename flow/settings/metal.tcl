# Settings of the change of function in metal alone

# Register port: the reset synchronizer's two flops take their clock so many
# levels of reg_clk's tree above their own leaf, so that the reset reaches
# the port's output gates earlier. At 0 they stay on their leaf.
set METAL_RESET_SYNC_FLOPS {u_rst_reg.stage$_DFF_PN1_ u_rst_reg.reset$_DFF_PN1_}
set METAL_RESET_SYNC_LEVELS 1
