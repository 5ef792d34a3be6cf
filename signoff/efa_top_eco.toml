# Metal revision 1 of design 0x0EFA01, which runs at commit 9ed691b (make signoff-revision there).
# Design 0x0EFA02 holds the revision's change in its RTL. The layout was the base's with its spare
# cells connected by the metal-only ECO, and the RTL and bench the base's with the patches in eco/,
# applied to a copy in build/eco_src, whose synthesis was the reference for equivalence.
include = ["signoff/efa_top.limits.toml", "signoff/efa_top.power.toml", "signoff/efa_top.common.toml"]
design = "build/eco_src/designs/efa_top.json"

[files]
synth = "build/efa_top_rev1/efa_top.v"
def = "build/efa_top_eco/final.def"
gds = "build/efa_top_eco/final.gds"

[frozen]
start = "build/efa_top/final.def"
keep = ["placement", "base_layers", "ports", "pins", "outline"]
reason = "a metal-only change: the spare cells are connected in the metal layers, and no cell is added, moved or changed"
