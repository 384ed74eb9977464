# ============================================================================
# pdsc_slice.toml : sign-off configuration of the slice partition
# ============================================================================

include = "signoff/pdsc_slice.limits.toml"
design  = "designs/pdsc_slice.json"

[vars]
# The placed database stands in for the routed one in the checks run on every landing
layout = "final"

[files]
synth = "build/pdsc_slice/synth.v"
def   = "build/pdsc_slice/$layout.def"
gds   = "build/pdsc_slice/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/pdsc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pdsc_slice.shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped after the floorplan and chained after a first placement"

# ---------------------------------------------------------------- ports
# Partition budgets from the top floorplan, derived in the specification,
# section 10.3
[[timing.port]]
name   = "clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 20

[[timing.port]]
name      = "*"
input_ns  = [-0.020, 0.235]
output_ns = [-0.055, 0.200]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 20
