# The power file holds the bumps' feed points, written by the power grid step. The common file
# holds the modes, port budgets, macros, scan and crossings that the ECO's configuration shares.
include = ["signoff/efa_top.limits.toml", "signoff/efa_top.power.toml", "signoff/efa_top.common.toml"]
design = "designs/efa_top.json"

[files]
synth = "build/efa_top/efa_top.v"
def = "build/efa_top/final.def"
gds = "build/efa_top/final.gds"
