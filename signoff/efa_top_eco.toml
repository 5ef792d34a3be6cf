# Metal revision 1 of the top: the base layout with its spare cells connected by the metal-only
# ECO. The RTL and bench are the base's with the patches in eco/, applied to a copy in
# build/eco_src, and the reference for equivalence is that copy's synthesis.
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
