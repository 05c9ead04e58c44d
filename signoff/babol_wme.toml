# ------------------------------------------------------------------------
# babol_wme.toml
# Sign-off configuration of the top level
# ------------------------------------------------------------------------
include = ["signoff/babol_wme.limits.toml", "signoff/babol_wme.sources.toml"]
design  = "design.json"
# Every tool's time-out is multiplied by this. The rtl check proves on
# its second reading of the RTL (read_slang) when it has the time, and
# otherwise goes on to a third, optimised reading in which 21 merged
# registers have no partner (runs/clean_signoff.rst).
patience = 100

[files]
# The netlist after scan enables are connected (flow/scripts/scan_insert.tcl)
synth = "build/flow/babol_wme/results/2_1_floorplan_scan.v"
odb   = "build/flow/babol_wme-final/results/6_final.odb"
gds   = "build/flow/babol_wme-final/results/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func_on"
sdc  = ["constraints/babol_wme/func_on.sdc"]

[[mode]]
name = "func_off"
sdc  = ["constraints/babol_wme/func_off.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/babol_wme/scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/babol_wme/mbist.sdc"]

# --------------------------------------------------------------- macros
# The SRAM views carry no power of their own (make macro-views), so that
# each macro counts once, at its power.macro_mw figure.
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

[[macro]]
name  = "fakeram7_256x34"
model = ["sim/macros/fakeram7_256x34.sv"]
lib   = "build/views/fakeram7_256x34.lib"

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.sv"]
lib   = "build/views/fakeram7_256x32.lib"

# The watermark edit partition, hardened at its own level
[[macro]]
name = "wme_edit"
lef  = "build/flow/wme_edit/abstract/wme_edit.lef"
gds  = "build/flow/wme_edit/results/6_final.gds"
lib  = { slow = "build/flow/wme_edit/abstract/wme_edit_slow.lib", typical = "build/flow/wme_edit/abstract/wme_edit_typical.lib", fast = "build/flow/wme_edit/abstract/wme_edit_fast.lib" }

# ---------------------------------------------------------------- power
# Activity of the workload run over its back-to-back protected samples
# only, after the table loading and the cold first sample and before the
# drain. The first of the 18 samples of 256 beats starts at about 560 ns,
# so the window stays inside the stream at any rate from 640 to 711
# protected beats per 1,000 cycles. The partition uses the same window.
[power]
workload = "test=workload"
from_ns  = 1000
to_ns    = 6900

# ------------------------------------------------------------ inserted
# Scan flops are swapped in at synthesis, and their enables and chains
# are connected after placement. The chain outputs are tied low in the
# RTL and driven by the chains in the layout.
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan enables and chains are connected after placement"

# ------------------------------------------------------------- crossings
# The isolation clamps are part of the RTL (wme_iso_clamp) and need no
# [[inserted]] entry.
[[crossing]]
scheme = "synchroniser"
from   = ["wm_pwr_good"]
to     = ["u_power_good_sync.first_stage"]
reason = "VDD_WM power good from the regulator, two flops on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["mbist_start"]
to     = ["u_ahb.u_mbist_start_sync.first_stage"]
reason = "BIST start pin, two flops on clk before its edge detector"

[[crossing]]
scheme = "synchroniser"
from   = ["wm_iso_en"]
to     = ["u_iso_enable_sync.first_stage"]
reason = "isolation enable, two flops on clk. The copy only decides, through edit_macros_allowed, whether BIST counts the edit macros' results or reports them as not tested"

[[crossing]]
scheme = "static"
from   = ["wm_iso_en"]
reason = "the clamps' enable changes only while every partition output is already zero, so the clamped mask, BIST result and stream data that it gates do not change with it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.acknowledge_q", "u_ahb.bist_busy_q", "u_ahb.edit_enable_q", "u_ahb.request_q", "u_ahb.wm_ready_q"]
reason = "request, acknowledge and status flags of the hclk to clk handshake, each a level held until the other side answers, two flops"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.first_stage", "u_reset_sync.second_stage"]
reason = "rst_n is asserted asynchronously and released through the synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_sync.second_stage", "u_reset_sync.fourth_stage"]
to     = ["u_ahb.u_clk_ready_sync.first_stage"]
reason = "the clk reset's second stage ANDed with its fourth enters hclk only as CLK_READY, through two flops. The AND falls with the second stage and rises with the fourth, so only one of its inputs changes at a time"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.key_entry", "u_ahb.host_wdata", "u_ahb.host_wdata_low", "u_ahb.host_write", "u_ahb.request_address_q"]
reason = "request arguments, held on hclk from before the request flag rises until the acknowledge returns, and taken on clk only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.clock_refused_q", "u_ahb.clock_read_data_q"]
reason = "answer registers, held on clk from before the acknowledge rises until the next request, and read on hclk only behind the synchronized acknowledge"

# --------------------------------------------------------------- allowed
[[allow]]
what   = "unread_input"
names  = ["hburst", "hprot"]
reason = "AHB-Lite burst and protection attributes are accepted and ignored (interface, AHB port)"

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "only htrans[1] tells a transfer from IDLE or BUSY, and a BUSY is answered as an IDLE"

[[allow]]
what   = "constant_output"
names  = ["hrdata[20]", "hrdata[21]", "hrdata[23]", "hrdata[27]", "hrdata[29]", "hrdata[31]"]
reason = "no register of the map has a field in these bits, so they always read as zero"
