# Macro plan of a trial of the square: the FIFO SRAMs in two columns east
# of the single-port SRAMs, which keep the north-west corner and the 2:1
# block's west pin clearance
set MACRO_PLAN fifo_block
set WEST_PIN_CLEARANCE 46.00
