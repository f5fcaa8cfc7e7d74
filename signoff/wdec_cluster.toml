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

[[crossing]]
scheme = "synchroniser"
from   = ["u_spine.u_apb_regs.request", "u_spine.u_apb_crossing.core_acknowledge"]
reason = "request and acknowledge of the APB crossing's four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_spine.u_apb_regs.request_write", "u_spine.u_apb_regs.request_address", "u_spine.u_apb_regs.request_data"]
reason = "held by the APB side from the request until the acknowledge returns; the core side uses them only while its synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_spine.u_apb_crossing.response_data"]
reason = "loaded once per access before the acknowledge rises, and read by the APB side only after the synchronized acknowledge"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops and the chains are stitched after placement; the RTL ties scan_out and the slices' scan_in low. In the slice netlist scan_in reaches only scan flops' SI inputs, which scan_en = 0 deselects, and the slice RTL leaves it unused"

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
