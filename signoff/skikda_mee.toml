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
