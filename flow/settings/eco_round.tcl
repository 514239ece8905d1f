# Settings of the ECO round on the final layout (flow/eco.tcl)

# Register port outputs that the round holds to the grade's late
# clock-to-output, and that budget (ps). The flow's constraints give these
# ports the requirement's 2 ns, which leaves the path from the register
# block's reset synchronizer through the port gates unrepaired at about
# 500 ps. The round times them against reg_clk's edge at its pin, with the
# driving cell that the flow's constraints put on reg_clk, which the views'
# figures leave out (about 17 ps), and with the setup uncertainty and
# ROUTE_SETUP_MARGIN taken off the budget.
set ECO_REGISTER_PORT_OUTPUTS {csr_ack csr_rdata[*] csr_irq}
set ECO_REGISTER_PORT_BUDGET 500
