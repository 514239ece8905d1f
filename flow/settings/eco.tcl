# Settings of the change of function on the routed start layout

# Rounds of averaging that give each new cell its first place between its
# placed neighbours, before legalization
set ECO_PLACE_ROUNDS 20

# Hold margin of the last round, which times on sign-off's own parasitics
# (ps): the 5 ps that the integration notes offer the chip, and 1 ps for
# the nets that the round itself routes anew, which sign-off extracts again
set ECO_HOLD_MARGIN 6

# The repair after the patch's route mends hold misses alone (ps). Just
# under zero, it pads no start path that meets hold narrowly on the flow's
# own extraction, and the last round keeps the margin on sign-off's.
set ECO_FUNCTION_HOLD_MARGIN -0.01
