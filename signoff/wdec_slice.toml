# ======================================================================
# wdec_slice.toml
# Sign-off configuration of the decoder slice
# ======================================================================

include = "signoff/wdec_slice.limits.toml"
design  = "designs/wdec_slice.json"
patience = 4

[files]
synth = "build/wdec_slice/synth.v"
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

# ----------------------------------------------------------------------
# Port budgets of the partition
# ----------------------------------------------------------------------
# Every slice port is registered inside the slice, so the spine takes 65%
# of the period and the slice keeps 909 - 590 - 27 = 292 ps for its pin
# buffer, wire and the scan-mux setup.
[[timing.port]]
name      = ["clk", "in_*", "out_*", "rst_n", "idle", "scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["clk", "in_*", "out_*", "rst_n", "idle", "scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 3.250]
output_ns = [0.0, 3.250]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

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
