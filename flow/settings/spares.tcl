# Spare cell settings

# Largest Manhattan distance from a standard-cell site to the nearest group
# (um), and the row sites sampled to prove it
set SPARE_REACH 17
set SPARE_SAMPLE 1.0

# Row pieces between a macro and a hold buffer band narrower than this (um)
# take no spare and are not sampled
set SPARE_MIN_RUN 2.0

# Cells of a group by kind. A group among the units that a metal-only fix
# most likely touches gets the larger mix.
set SPARE_MIX {inv 2 buf 1 nand2 2 nor2 2 aoi22 1 oai22 1 xor2 1 dff 2 dffr 1}
set SPARE_MIX_RICH {inv 3 buf 1 nand2 3 nor2 3 aoi22 2 oai22 2 xor2 2 dff 4 dffr 1}
set SPARE_RICH_UNITS {u_csr u_oh u_hunt}

# Kit cell family of each kind; the smallest cell of the family that the
# flow may use is taken, at the threshold voltage of the logic around it.
# The plain spare flop is a scan flop, with SI and SE tied low like its
# other inputs, so that a metal change can stitch it into a chain. The kit
# has no scan flop with an asynchronous reset, so dffr stays DFFASRHQN.
set SPARE_FAMILIES {inv INV buf BUF nand2 NAND2 nor2 NOR2 aoi22 AOI22 oai22 OAI22 xor2 XOR2
                    dff SDFH dffr DFFASRHQN tielo TIELO tiehi TIEHI}

# Pins held high on a spare: the flop's asynchronous set and reset
set SPARE_HIGH_PINS {SETN RESETN}

# Rows above and below a group's place that its cells may take
set SPARE_ROWS 3
