# ---------------------------------------------------------------------------
# iwt_bank.toml : sign-off configuration of the bank partition
# ---------------------------------------------------------------------------

include = "signoff/iwt_bank.limits.toml"
design  = "designs/iwt_bank.json"

# The bench runs the whole slice, with the order unit's register files
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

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
sdc  = ["constraints/iwt_bank.sdc"]

[[mode]]
name = "func_aged"
sdc  = ["constraints/iwt_bank.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/iwt_bank.sdc"]

[[mode]]
name = "shift_aged"
sdc  = ["constraints/iwt_bank.sdc"]

# Bank ports are registered on both sides, and the top's wires take 40% of
# each period
[[timing.port]]
name       = "*"
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4.0

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# Flops become scan flops and are stitched into eight chains by the flow,
# so the chain ports are compared in functional mode only
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted at floorplan and placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# ---------------------------------------------------------------------------
# Built files
# ---------------------------------------------------------------------------

[files]
synth = "build/flow-bank/results/asap7/iwt_bank/base/1_2_yosys.v"
odb   = "build/flow-bank/results/asap7/iwt_bank/eco2/6_final.odb"
gds   = "build/flow-bank/results/asap7/iwt_bank/eco2/6_final.gds"
