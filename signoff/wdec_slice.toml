# ======================================================================
# wdec_slice.toml
# Sign-off configuration of the decoder slice
# ======================================================================

include = "signoff/wdec_slice.limits.toml"
design  = "designs/wdec_slice.json"
patience = 4

[files]
synth = "build/wdec_slice/synth/1_synth.v"
odb   = "build/wdec_slice/final.odb"
gds   = "build/wdec_slice/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/wdec_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wdec_slice_shift.sdc"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
