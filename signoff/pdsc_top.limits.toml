# Pembina-DSC top level, limits of the specification
kind = "block"
kit  = "asap7"

# Twice the planned 20,000 cells of the top's own logic
cells = 40000

[limits]
# Top share of the 3% static drop, the slice takes the rest
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 2.5, fakeram_256x64 = 2.5 }

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.680
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

# Pixel input from the display pipe
[[timing.port]]
name      = "pix_*"
modes     = ["func"]
input_ns  = [0.0, 0.270]
output_ns = [0.0, 0.270]

# Compressed output to the link layer
[[timing.port]]
name      = "out_*"
modes     = ["func"]
input_ns  = [0.0, 0.305]
output_ns = [0.0, 0.305]

# Sustained throughput: pixels accepted per 1,000 cycles in which the
# workload offers a pixel beat, printed by the bench as FIGURE px_per_kcycle
[[goal]]
figure = "bench_px_per_kcycle"
min    = 4000

# Outline of four slice outlines, channels of at most 12 um and the spine
# at about 2:1
[[goal]]
figure = "die_area_um2"
max    = 150000
