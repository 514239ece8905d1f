# Floorplan settings of both outlines; each outline has its own file beside

# Core
set SITE asap7sc7p5t
set CORE_UTILIZATION 0.50
set CORE_ASPECT 2.0
set CORE_SPACE 1.08
set UTILIZATION_TOLERANCE 0.02

# Routing layers. M8 and M9 carry the supply alone.
set SIGNAL_LAYERS M2-M7
set CLOCK_LAYERS M4-M7
set POWER_ONLY_LAYERS {M8 M9}

# Tracks of M5 in x and of M4 in y, pitch and offset, which pins meet
set VERTICAL_TRACK {0.048 0.012}
set HORIZONTAL_TRACK {0.048 0.012}

# Pins. West pins keep below the SRAMs of the north-west corner.
set SOUTH_PIN_LAYER M5
set WEST_PIN_LAYER M4
set WEST_PIN_CLEARANCE 46.0
set PIN_CORNER_MARGIN 2.0

# Macros
set SRAM_CHANNEL 16.2
# The hub puts bits 127:64 of both buses on the west half of the south edge,
# so the high halves of the FIFO sit over the west half of the datapath.
set FIFO_WEST_HALF high
set FIFO_WRITE_PINS {w.* wr_.* wd_.* we.*}

# Keep-out around every macro, and a band in front of the single-port SRAMs'
# pins for the hold buffers that they need at every corner
set MACRO_HALO 1.08
set HOLD_BAND 6.48

# Taps
set TAP_CELL TAPCELL_ASAP7_75t_R
set TAP_DISTANCE 25
set TAP_REACH 30
