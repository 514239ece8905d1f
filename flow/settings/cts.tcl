# Clock tree settings

# Root multiplexer of each domain (u_clkmux_NAME) and the pin of its
# functional clock, beside which it is placed
set CLOCK_ROOTS {rx rx_clk cl cl_clk reg reg_clk}

# Tree cells. LVT buffers of one strong size keep the insertion delay down,
# and the root gets the largest that the kit has.
set CTS_BUFFERS {BUFx12_ASAP7_75t_L}
set CTS_ROOT_BUFFER BUFx24_ASAP7_75t_L
set CTS_SRAM_BUFFER BUFx12_ASAP7_75t_L

# An SRAM clock pin hangs on a leaf whose input sees the clock within this
# much of the median of the leaves (ps)
set CTS_SRAM_WINDOW 10

# A FIFO SRAM's write clock comes this much before that median at the slow
# corner (ps), for the SRAM's 50 ps hold time on its write pins, which its
# write registers launch at the median; read clocks come at the median
set CTS_SRAM_EARLY {rx_clk 40 cl_clk 0 reg_clk 0}
set CTS_SRAM_EARLY_PINS {wclk}

# Registers clocked early by a leaf of their own, by clock, and how far
# before the leaves' median the input of that leaf sees the clock at the
# slow corner (ps). The register port's reset synchronizer drives every
# port output through one inverter, so its clock arrival is the outputs'
# clock-to-output; one leaf buffer's delay early keeps them within 500 ps.
set CTS_EARLY_REGISTERS {reg_clk u_rst_reg.*}
set CTS_EARLY_REGISTER_PS {reg_clk 32}
set CTS_EARLY_WINDOW 12

# Skew the tree may spend, with room left for routing, and the slew that it
# aims at on register clock pins at the slow corner (ps). A 52 ps aim, in
# place of 40, took 0.31 mW off the tree's own power on the workload with
# the same sequential power; sign-off's limit is 60 ps at the typical corner.
set CTS_MAX_SKEW 50
set CTS_MAX_SLEW 52

# Margins of the repair behind the tree (ps). Setup repair aims at the
# 50 ps that a metal-only change may spend on wires to spares: at 10 ps it
# left the cl_clk loop filter's adder at +45.8 ps after routing at 800 ps.
# Hold repair mends misses alone here, since placement's wires are shorter
# than routed ones; the margin that the chip is offered is kept by the last
# round after routing.
set SETUP_MARGIN 60
set HOLD_MARGIN 0

# Power recovery on the placed tree, and the setup slack that it leaves
# (ps). It is off: it saved 0.03 mW and 15 um2 for about 90 ps of setup
# slack, which a later metal-only change of function spends on wires to
# spare cells.
set RECOVER_POWER_PERCENT 0
set RECOVER_SETUP_MARGIN 40

# An outline may set some of these its own way
if {[info exists ::env(OUTLINE_STAGE_SETTINGS)]} {
  source $::env(OUTLINE_STAGE_SETTINGS)
}
