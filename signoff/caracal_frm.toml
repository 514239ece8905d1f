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

# Release 1.6 is a new layout, synthesized at 800 ps, of release 1.5's
# function in release 1.5's footprint. make rebuilds release 1.5's final DEF
# from that release's own commit as the start (footprint.mk).
[frozen]
start = "build/flow/footprint_release_1.5.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the layout is new from synthesis, for rx_clk at 800 ps; the chip holds the abstract of releases 1.2 to 1.5, whose pins are the same, so ports, pin shapes, pin order and outline stay release 1.5's"

