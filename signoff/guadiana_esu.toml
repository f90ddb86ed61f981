# ----------------------------------------------------------------------------
# guadiana_esu.toml  Sign-off configuration of the flat block
# ----------------------------------------------------------------------------

include  = "signoff/guadiana_esu.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/flow/synth/guadiana_esu.v"
def   = "build/flow/final/guadiana_esu.def"
gds   = "build/flow/final/guadiana_esu.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/guadiana_esu.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/guadiana_esu.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and the 16 chains stitched by location in the layout flow"
