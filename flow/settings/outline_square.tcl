# Core outline, written by scripts/floorplan.py outline from build/square/synth/caracal_frm_square.v
# (standard cells 5765.0 um2, macros 2995.1 um2)
set CORE_ROWS 490
set CORE_SITES 2452

# Aspect, pins and macro plan of this outline
set CORE_ASPECT 1
set SOUTH_PIN_PITCH 0.480
set WEST_PIN_PITCH 0.384
set WEST_PIN_CLEARANCE 76.51
set MACRO_PLAN fifo_row
set SRAM_STACK_GAP 5.4
