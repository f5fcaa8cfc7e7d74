# ======================================================================
# wdec_cluster.toml
# Sign-off configuration of the decompression cluster
# ======================================================================

include  = ["signoff/wdec_cluster.limits.toml", "signoff/wdec_cluster.sources.toml"]
design   = "design.json"
patience = 8

[files]
synth = "build/wdec_cluster/synth.v"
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

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops and the chains are stitched after placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------
[power]
workload = "test=workload"
from_ns  = "steady_start_ns"
to_ns    = "steady_end_ns"

# ----------------------------------------------------------------------
# Ports in shift mode, clocks and resets
# ----------------------------------------------------------------------
# Shift mode keeps the functional budgets on the functional ports; the
# scan ports get half of the 5 ns shift period.
[[timing.port]]
name      = "s_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "wl_*"
modes     = ["shift"]
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata", "apb_prdata", "apb_pready", "apb_pslverr"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name    = ["core_clk", "apb_pclk", "core_rst_n", "apb_presetn", "scan_en"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5
