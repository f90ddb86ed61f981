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

# ---------------------------------------------------------------- fixed port values
[[allow]]
what   = "constant_output"
names  = ["mem_arlen", "mem_awlen", "mem_arsize", "mem_awsize", "mem_arburst", "mem_awburst", "mem_wstrb", "mem_araddr[0]", "mem_araddr[1]", "mem_araddr[2]", "mem_araddr[3]", "mem_araddr[4]", "mem_araddr[5]", "mem_awaddr[0]", "mem_awaddr[1]", "mem_awaddr[2]", "mem_awaddr[3]", "mem_awaddr[4]", "mem_awaddr[5]"]
reason = "every memory transfer is one aligned 64-byte line in two INCR beats of 32 bytes with all strobes set, as the interface datasheet states"

[[allow]]
what   = "constant_output"
names  = ["gpu_bresp[0]", "gpu_rresp[0]"]
reason = "the GPU port answers only OKAY or SLVERR, so the low response bit is always 0"

[[allow]]
what   = "unread_input"
names  = ["csr_araddr[0]", "csr_araddr[1]", "csr_awaddr[0]", "csr_awaddr[1]", "gpu_arburst", "gpu_awburst", "gpu_wlast", "wait_data[64]", "wait_data[65]", "wait_data[66]", "wait_data[119]", "wait_data[120]", "wait_data[121]", "wait_data[122]", "wait_data[123]", "wait_data[124]", "wait_data[125]", "wait_data[126]", "wait_data[127]"]
reason = "register addresses are word addresses; burst type and wlast are not needed because a legal request has one beat and an erroneous burst is counted by its length; the wait registration ignores the signal address bits 2:0 and its bits 127:119, as the interface datasheet states"
