# ----------------------------------------------------------------------------
# rizhao_htx.toml - sign-off configuration of the transcoder block
# ----------------------------------------------------------------------------

include = "signoff/rizhao_htx.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/rizhao_htx.synth.v"
odb   = "build/flow/final/rizhao_htx.odb"
gds   = "build/flow/final/rizhao_htx.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["flow/sdc/rizhao_htx.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/rizhao_htx.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "fakeram_256x64"

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"
