# Skikda-MEE counter-tree integrity engine: limits from the specification
kind = "block"
kit  = "asap7"
cells = 100000                      # twice the 50,000-cell estimate; HASH_LANES holds the size

[limits]
ir_drop_pct = 3.0                   # static drop per rail

[routing]
top_layer        = "M7"             # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power

[power]
mode = "func"
macro_mw.fakeram7_64x256 = 4.0      # cache data and root store macros
macro_mw.fakeram_32x46   = 1.0      # cache tag macros

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name = "clk"                        # core, 1.1 GHz
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "hclk"                       # fabric, 500 MHz, asynchronous to clk
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"                          # scan shift, 100 MHz on every clock port
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# ---------------------------------------------------------------- port budgets
[[timing.port]]
name = "sch_*"                      # west, channel scheduler
modes = ["func"]
input_ns  = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[timing.port]]
name = "aes_*"                      # west, AES pipeline
modes = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "md_*"                       # east, metadata port to the DRAM controller
modes = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "ahb_*"                      # south, AHB-Lite on hclk
modes = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# ---------------------------------------------------------------- goals
[[goal]]
figure = "verify_cycles_x_lanes"    # sustained run: 8 cycles a line per lane
value = "bench_sustained_cycles * bench_hash_lanes / bench_sustained_lines"
max = 8.0

[[goal]]
figure = "bench_max_lookup_cycles"  # counter-cache lookup, every bank and the root store
max = 6

[[goal]]
figure = "bench_min_lookup_cycles"  # fixed latency that the walker schedules on
min = 6
