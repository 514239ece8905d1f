# Clock tree and routing settings of the square that differ from the 2:1
# block's

# The last hold round reads the constraints again on sign-off's parasitics,
# so that the port budgets count from a register near the mean clock
# arrival with wires, as sign-off's session does; read before the
# parasitics, the round's reference register arrived early at FF and the
# port-started hold ends came out 2 to 4.8 ps optimistic on release 1.6's
# layout
set HOLD_ROUND_SDC_AFTER_PARASITICS 1

# With the reference register as sign-off's, the scan_in allowance of the
# 2:1 block's 10 ps falls to the spread left between the two sessions'
# picks (3 ps on port ends): 5 ps for the chip's hold target of the
# integration notes, 1 ps for the nets that the round routes anew, 3 ps
# for the pick
set HOLD_ROUND_MARGIN 9

# The last round's hold cells go on the short branch of ends that close
# setup within 250 ps at SS, where a cell at the end pin would put the
# block's worst setup path through it: the FF hold paths into the PM
# SRAM's write data share their last gates with its setup paths, and an
# HB1xp67 (87 ps at SS) at wd_in[31], an end of 178 ps, carried the worst
# path. A branch pin qualifies with 100 ps of setup over its end's, which
# keeps the cell off the end's worst path, and an end gets up to four
# such cells before the round buffers its pin.
set HOLD_ROUND_BRANCH_SETUP 250
set HOLD_BRANCH_CELL_DELAY 100
set HOLD_BRANCH_CELLS 4

# Hold repair at the clock tree stage can put an HB1xp67 in front of a net
# that it cannot drive: on the netlist of release 1.8 one took both read
# enables of FIFO bank 0, 474 ps of slew against the limit of 320, and the
# stage's limit check stopped. A slew repair after hold repair mends it.
set CTS_SLEW_REPAIR 1
