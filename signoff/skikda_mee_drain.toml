# ============================================================================
# skikda_mee_drain.toml : sign-off configuration of the drain-order ECO
# ============================================================================

include  = "signoff/skikda_mee_common.toml"
design   = "eco/drain_design.json"
patience = 4

# The reference netlist of equiv and gatesim: the patched RTL's synthesis,
# or with -D reference=build/drain/netlist/skikda_mee.v the frozen
# synthesis with the same change made by eco/drain_netlist.py.
[vars]
reference = "build/drain/synth/skikda_mee.v"

[files]
synth = "$reference"
odb   = "build/drain/final/skikda_mee.odb"
gds   = "build/drain/final/skikda_mee.gds"

# ---------------------------------------------------------------- frozen layout
# The ECO adds two cells to the routed database and routes the nets of their
# pins. Fill is placed after it, as in the final stage of the frozen design.
[frozen]
start  = "build/route/skikda_mee.odb"
keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "a logic change on the routed block: only the ECO's own cells, their nets and fill may differ"

# ---------------------------------------------------------------- ECO targets
# No cell of the routed database is moved, resized or removed. The patch
# touches five nets, and the router may move a few neighbours.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 50

# ---------------------------------------------------------------- drain-order bench
[[extra_bench]]
top       = "mee_drain_tb"
timescale = "1ns/1ps"
files     = ["build/drain/src/model/mee_ref.sv",
             "build/drain/src/tb/mee_bench_pkg.sv",
             "build/drain/src/tb/mee_sched_model.sv",
             "build/drain/src/tb/mee_aes_model.sv",
             "build/drain/src/tb/mee_dram_model.sv",
             "build/drain/src/tb/mee_ahb_master.sv",
             "build/drain/src/tb/mee_drain_tb.sv"]
plusargs  = ["+test=wd_stall", "+test=cmd_stall"]
