# Targets that the own checks hold the layout to

# Clock trees, per domain and corner (ps). In shift mode scan_clk reaches
# every register, so its domain is the whole block.
set CLOCK_SKEW_LIMIT 80
set INSERTION_LIMIT 350
set INSERTION_CLOCKS {rx_clk cl_clk}
set CLOCK_DOMAINS {rx_clk cl_clk reg_clk scan_clk}
set CLOCK_CORNERS {ss ff}

# Shares of the standard cells, fill and taps left out
set SLVT_SHARE_LIMIT 0.25
set HOLD_BUFFER_SHARE_LIMIT 0.08

# Hold cells by name, matched in full. Hold repair names its buffers holdN
# and the last hold round's branch step names its cells hold_branchN. The
# full match keeps design cells such as the FIFO's write_hold registers out.
set HOLD_BUFFER_NAME {hold(?:_branch)?[0-9]+}

# Register port outputs, and the late clock-to-output at SS that each may
# take (ps), counted from the clock at the block's pin: the grade's target
# for rx_clk up to 1.25 GHz (release history, section Release 1.6: line
# clock at 1.25 GHz). The requirement's own budget for the port is 2.0 ns.
set REGISTER_PORT_OUTPUTS csr_*
set REGISTER_PORT_CLOCK_TO_OUTPUT_LIMIT 500
