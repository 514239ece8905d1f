# Routing settings

# Share of each signal layer's capacity that global routing leaves to the
# detailed router, as the kit's own flow does
set ROUTE_LAYER_ADJUSTMENT 0.25

# Repair at global route and on the routed, extracted design (ps). Setup
# repair there keeps the 50 ps for wires to spares. Hold repair mends misses
# alone: just under zero, the repair on extracted wires pads no end that
# meets hold narrowly, and the last round keeps the margin on sign-off's own
# parasitics.
set ROUTE_SETUP_MARGIN 50
set ROUTE_HOLD_MARGIN 2
set ROUTED_HOLD_MARGIN -0.01
set ROUTED_REPAIR_ROUNDS 3

# Hold margin of the last round, on sign-off's parasitics (ps): the 5 ps
# that the integration notes offer the chip, 1 ps for the nets that the
# round routes anew, which sign-off extracts again, and 4 ps for the
# scan_in paths, which sign-off timed 4 ps worse than this session at 800 ps
# (scan_in[11] to u_hunt.s2_fas_at[49], +2.3 ps in shift at FF)
set HOLD_ROUND_MARGIN 10

# Filler cells of every flavour, largest first; no decaps, since those
# added after routing can break spacing to the wires
set FILLER_CELLS {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# An outline may set some of these its own way
if {[info exists ::env(OUTLINE_STAGE_SETTINGS)]} {
  source $::env(OUTLINE_STAGE_SETTINGS)
}
