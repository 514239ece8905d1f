# Sign-off configuration of the block in its square outline, caracal_frm_square;
# the limits come from the locked file, and the modes, ports, macros and
# crossings that both outlines share from modes.toml. The square has no
# frozen start: its first signed-off release becomes the start of its later
# ones.
include = ["signoff/caracal_frm_square.limits.toml", "signoff/modes.toml"]
design = "design_square.json"

# The layout's folder may be given for a partial run on another layout, as
# the last hold round does for its parasitics, and the synthesized netlist
# for an equivalence run against another release's.
[vars]
final = "build/square/final"
synth = "build/square/synth/caracal_frm_square.v"

[files]
synth = "$synth"
def = "$final/caracal_frm_square.def"
gds = "$final/caracal_frm_square.gds"

