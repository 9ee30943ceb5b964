# ============================================================================
# skikda_mee.toml : sign-off configuration of the flat block
# ============================================================================

include = "signoff/skikda_mee.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/synth/skikda_mee.v"
odb   = "build/final/skikda_mee.odb"
gds   = "build/final/skikda_mee.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["sdc/skikda_mee_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/skikda_mee_shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram_32x46"
model = ["tb/macros/fakeram_32x46.v"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after placement"

# ---------------------------------------------------------------- port conditions
# Scan ports carry no data in the functional mode, where they keep a small
# budget so that their paths stay timed.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

# Every port in shift mode is timed against the 10 ns shift clock.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Neighbours drive through a BUFx4 and load each output with 4 fF.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0
