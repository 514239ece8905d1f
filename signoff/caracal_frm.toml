# Sign-off configuration of the flat block in its 2:1 outline; the limits come
# from the locked file, and the modes, ports, macros and crossings that both
# outlines share from modes.toml.
include = ["signoff/caracal_frm.limits.toml", "signoff/modes.toml"]
design = "design.json"

# The layout's folder may be given for a partial run on another layout, as
# the last hold round does for its parasitics, and the synthesized netlist
# for an equivalence run against another release's.
[vars]
final = "build/final"
synth = "build/synth/caracal_frm.v"

[files]
synth = "$synth"
def = "$final/caracal_frm.def"
gds = "$final/caracal_frm.gds"

# Release 1.8.1 is an ECO round on release 1.8's routed layout, which the
# flow at this commit rebuilds and make confirms by the SHA-256 of its final
# DEF before it copies it as the start (footprint.mk).
[frozen]
start = "build/flow/eco_round_start.def"
keep = ["logic", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "the ECO round only sizes cells on the register port's output paths, in place, and routes their nets again; release 1.8 kept release 1.5's ports, pin shapes, pin order and outline, whose abstract the chip holds"

