# ======================================================================
# wdec_cluster.toml
# Sign-off configuration of the decompression cluster
# ======================================================================

include  = "signoff/wdec_cluster.limits.toml"
design   = "design.json"
patience = 8

[files]
synth = "build/wdec_cluster/synth/1_synth.v"
odb   = "build/wdec_cluster/final.odb"
gds   = "build/wdec_cluster/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/wdec_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wdec_cluster_shift.sdc"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "wdec_slice"
lef  = "build/wdec_slice/views/wdec_slice.lef"
gds  = "build/wdec_slice/final.gds"
lib  = { slow = "build/wdec_slice/views/wdec_slice_slow.lib", fast = "build/wdec_slice/views/wdec_slice_fast.lib", typical = "build/wdec_slice/views/wdec_slice_typical.lib" }

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_presetn"]
reason = "outside reset pins, each sampled by a two-flop synchronizer in its own domain"
