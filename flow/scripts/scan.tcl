# ============================================================================
# scan.tcl
# Scan flop replacement on the synthesized netlist
# ============================================================================

source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x64 fakeram7_128x64} {
    read_lef $platform_dir/lef/$sram.lef
}
if {$level eq "wdec_cluster"} {
    read_lef $::env(SLICE_LEF)
}
read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC_FLOW)

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
replace_scan_flops

# Netlist order until placement gives the locations.
stitch_scan_chains

write_db $build_dir/scan.odb
