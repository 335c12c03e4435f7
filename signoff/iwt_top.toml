# ---------------------------------------------------------------------------
# iwt_top.toml : sign-off configuration of the top level
# ---------------------------------------------------------------------------

include = "signoff/iwt_top.limits.toml"
design  = "design.json"
patience = 4

# Power from the steady-state window of the sustained device-bias run
[power]
workload = "test=workload"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"

# Hardened bank partition, simulated as its RTL, with the views that its
# own flow writes from the routed bank
[[macro]]
name = "iwt_bank"
lef  = "build/flow-bank/abstract/iwt_bank.lef"
gds  = "build/flow-bank/results/asap7/iwt_bank/eco2/6_final.gds"
lib  = { slow = "build/flow-bank/abstract/iwt_bank_slow.lib", fast = "build/flow-bank/abstract/iwt_bank_fast.lib", typical = "build/flow-bank/abstract/iwt_bank_typical.lib" }

# Register files of the order unit
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Bank SRAMs, simulated as the banks' RTL
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/iwt_top.sdc"]

[[mode]]
name = "func_aged"
sdc  = ["constraints/iwt_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/iwt_top.sdc"]

[[mode]]
name = "shift_aged"
sdc  = ["constraints/iwt_top.sdc"]

# Clock, reset and scan pins beside the south edge
[[timing.port]]
name       = ["clk", "rst_n", "scan_*"]
modes      = ["func", "func_aged"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4.0

# Every port in the shift modes
[[timing.port]]
name       = "*"
modes      = ["shift", "shift_aged"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4.0

# ---------------------------------------------------------------------------
# Scan and structure
# ---------------------------------------------------------------------------

# Flops become scan flops and are stitched into eight chains through the
# banks by the flow, so the chain ports are compared in functional mode only
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted at floorplan and placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what   = "unread_input"
names  = ["cfg_wstrb"]
reason = "byte strobes are ignored and every write writes the whole register"

[[allow]]
what   = "constant_output"
names  = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "responses are OKAY or SLVERR, whose low bit is zero"

# ---------------------------------------------------------------------------
# Built files
# ---------------------------------------------------------------------------

[files]
synth = "build/flow-top/results/asap7/iwt_top/base/1_2_yosys.v"
odb   = "build/flow-top/results/asap7/iwt_top/base/6_final.odb"
gds   = "build/flow-top/results/asap7/iwt_top/base/6_final.gds"
