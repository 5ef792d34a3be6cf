include = "signoff/efa_part.limits.toml"
design = "designs/efa_part.json"

[files]
synth = "build/efa_part/efa_part.v"
def = "build/efa_part/final.def"
gds = "build/efa_part/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/efa_part.sdc"]
vars = { EFA_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/efa_part.sdc"]
vars = { EFA_MODE = "shift" }

[[mode]]
name = "bist"
sdc = ["constraints/efa_part.sdc"]
vars = { EFA_MODE = "bist" }

# PORT BUDGETS
# The broadcast bus and the reset come from a spine-station register of the top, and the results
# and busy go to a station merge register; the top takes 60% of the core period for each.
[[timing.port]]
name = ["rst_n", "bc_*"]
input_ns = [0.0, 0.5646]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["res_*", "busy"]
output_ns = [0.0, 0.5646]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# PARTITION BENCH
# The top reads busy only while its loader or BIST waits for an idle array, and never drains a
# partition right after a start, so these two cases are checked at the partition's own ports.
[[extra_bench]]
top = "efa_part_tb"
files = ["tb/part/efa_part_tb.sv"]
plusargs = ["+test=busy", "+test=start_clear"]

# REGISTER NAMES
# The RTL reading names bit 20 of each of the three displacement registers by its flat index
# (displacement_2[20], [48] and [76]), where synthesis keeps displacement_2[k][20], so the pairs
# are left without partners. Synthesis does not move the registers; the placed netlist is proved
# equal to the RTL by the equivalence run of CI, and what the registers feed rests on the check's
# random runs here.
[[retimed]]
registers = ["displacement_2[20]", "displacement_2[48]", "displacement_2[76]"]
reason = "the RTL reading and synthesis name bit 20 of each displacement_2 register differently; proved equal to the RTL by the equivalence run"

# SRAM
# The platform ships no layout for the SRAM, so the GDS holds it as an empty cell and it is judged
# as a black box with the pins of its LEF.
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# POWER
# The activity is that of the power-virus run while its j-particles stream.
[power]
workload = "+test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and are chained after global placement"
