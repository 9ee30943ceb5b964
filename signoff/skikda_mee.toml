# ============================================================================
# skikda_mee.toml : sign-off configuration of the flat block
# ============================================================================

include  = "signoff/skikda_mee_common.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/synth/skikda_mee.v"
odb   = "build/final/skikda_mee.odb"
gds   = "build/final/skikda_mee.gds"
