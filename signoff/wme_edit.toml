# ------------------------------------------------------------------------
# wme_edit.toml
# Sign-off configuration of the watermark edit partition
# ------------------------------------------------------------------------
include = ["signoff/wme_edit.limits.toml", "signoff/wme_edit.sources.toml"]
design  = "designs/wme_edit.json"

[files]
# The netlist after scan enables are connected (flow/scripts/scan_insert.tcl)
synth = "build/flow/wme_edit/results/2_1_floorplan_scan.v"
odb   = "build/flow/wme_edit/results/6_final.odb"
gds   = "build/flow/wme_edit/results/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func_on"
sdc  = ["constraints/wme_edit/func_on.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/wme_edit/scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/wme_edit/mbist.sdc"]

# --------------------------------------------------------------- macros
# The SRAM views carry no power of their own (make macro-views), so that
# each macro counts once, at its power.macro_mw figure.
# The top's memories, for the top's bench that tests the partition
[[macro]]
name  = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]
lib   = "build/views/fakeram7_64x256.lib"

[[macro]]
name  = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]
lib   = "build/views/fakeram_256x64.lib"

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]
lib   = "build/views/fakeregfile_64x64.lib"

# The partition's own
[[macro]]
name  = "fakeram7_256x34"
model = ["sim/macros/fakeram7_256x34.sv"]
lib   = "build/views/fakeram7_256x34.lib"

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.sv"]
lib   = "build/views/fakeram7_256x32.lib"

# ---------------------------------------------------------------- power
# Activity of the top's workload run over its back-to-back protected
# samples only, after the table loading and the cold first sample and
# before the drain. The first of the 18 samples of 256 beats starts at
# about 560 ns, so the window stays inside the stream at any rate from
# 640 to 711 protected beats per 1,000 cycles. Move it with the bench.
[power]
workload = "test=workload"
from_ns  = 1000
to_ns    = 6900

# ---------------------------------------------------------- port budgets
# The partition's share of the top's cycles, derived in
# constraints/wme_edit/budgets.tcl
[[timing.port]]
name      = "*"
modes     = ["scan_shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name     = "beat_*"
input_ns = [0.0, 0.3]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name     = "plaintext*"
input_ns = [0.0, 0.3]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "edit_mask*"
output_ns = [0.0, 0.35]
load_ff   = 4.0

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ------------------------------------------------------------ inserted
# Scan flops are swapped in at synthesis, and their enables and chains
# are connected after placement. The chain outputs are tied low in the
# RTL and driven by the chains in the layout.
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan enables and chains are connected after placement"

# --------------------------------------------------------------- allowed
[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the partition's scan flops shift with scan_en alone; scan_mode is kept so that both levels have the same test ports"
