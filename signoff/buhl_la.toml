# =============================================================================
# buhl_la.toml : sign-off configuration of the block
# =============================================================================
include = "signoff/buhl_la.limits.toml"
name = "buhl_la"
design = "design.json"

[files]
synth = "build/flow/synth/synth.v"
def   = "build/flow/place.def"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/buhl_la_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/buhl_la_shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram7_64x21"
model = ["models/fakeram7_64x21.v"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and chained after global placement"
