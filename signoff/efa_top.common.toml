# MODES
[[mode]]
name = "func"
sdc = ["constraints/efa_top.sdc"]
vars = { EFA_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/efa_top.sdc"]
vars = { EFA_MODE = "shift" }

[[mode]]
name = "bist"
sdc = ["constraints/efa_top.sdc"]
vars = { EFA_MODE = "bist" }

# PORT BUDGETS BEYOND THE SPECIFICATION'S MODES
# The streams and AXI4-Lite keep their functional budgets in scan shift, and the scan ports
# keep a quarter of the core period outside in the functional modes, so that every port is timed
# in every mode.
[[timing.port]]
name = "s_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "m_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# PARTITION AND SRAM
# An early run of the placed top can take the placeholder views of the placed partition:
# -D partition_views=build/efa_top/placeholder.
[vars]
partition_views = "build/efa_part/abstract"

# The partition is a hardened block: its RTL stands in the top's design, and its own whole run
# (the report) must have passed on the same GDS and RTL. The decks take its layout from that run.
[[macro]]
name = "efa_part"
lef = "$partition_views/efa_part.lef"
gds = "build/efa_part/final.gds"
lib = { slow = "$partition_views/efa_part_slow.lib", typical = "$partition_views/efa_part_typical.lib", fast = "$partition_views/efa_part_fast.lib" }
report = "build/signoff_part/report.json"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and are chained after global placement"

# RESETS AND TEST CLOCK
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
reason = "asynchronous reset inputs: rst_n enters the core reset synchronizer, the gate of both pins (the joint reset) a synchronizer of its own, and axi_rst_n a synchronizer that delays its release, all on clk. The AXI reset synchronizer on axi_clk takes axi_rst_n gated with that delayed release and the joint reset's hold"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
reason = "the TAP reset is asserted asynchronously and released through its own synchronizer on tck"

# TAP STATUS AND START
# The sticky status bits and the TAP's start toggle each enter a two-flop synchronizer of the
# other clock. The fail bits change only when a BIST run publishes them and are read through the
# TAP after it has ended.
[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.sticky_bist_done", "u_regfile.sticky_bist_refused", "u_mbist.busy_status", "u_tap.bist_start_toggle"]
reason = "single bits, each into a two-flop synchronizer"

[[crossing]]
scheme = "static"
from = ["u_mbist.fail_bits"]
reason = "set once at the end of a BIST run, read through the TAP after the done bit"
