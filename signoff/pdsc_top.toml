# ============================================================================
# pdsc_top.toml : sign-off configuration of the top level
# ============================================================================

include = ["signoff/pdsc_top.limits.toml", "signoff/pdsc_top.bumps.toml"]
design  = "designs/pdsc_top.json"

[vars]
# The placed database stands in for the routed one in the checks run on every landing
layout = "final"

[files]
synth = "build/pdsc_top/synth.v"
def   = "build/pdsc_top/$layout.def"
gds   = "build/pdsc_top/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/pdsc_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pdsc_top.shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "pdsc_slice"
lef  = "build/pdsc_slice/pdsc_slice.lef"
gds  = "build/pdsc_slice/final.gds"
lib  = { slow = "build/pdsc_slice/pdsc_slice_SS.lib", typical = "build/pdsc_slice/pdsc_slice_TT.lib", fast = "build/pdsc_slice/pdsc_slice_FF.lib" }

# ---------------------------------------------------------------- reset
# rst_n is the one asynchronous input, taken through pdsc_sync2
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset pin, synchronized in rst_sync"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped after the floorplan and chained after a first placement"

# ---------------------------------------------------------------- ports
[[timing.port]]
name   = "clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# The pixel and link budgets of the specification hold in shift too,
# where the SDC keeps them
[[timing.port]]
name      = "pix_*"
modes     = ["shift"]
input_ns  = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name      = "out_*"
modes     = ["shift"]
input_ns  = [0.0, 0.305]
output_ns = [0.0, 0.305]

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.270]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.305]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 20
