# ============================================================================
# wdec_cluster.sdc
# Decompression cluster constraints, shared by every mode
# ============================================================================
# The mode file sets core_period, scan_budget and scan_enable before sourcing
# this file. scan_enable is 0 or 1 for case analysis, or empty for the flow.

set constraints_dir [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_pclk -period 5000         [get_ports apb_pclk]
set_clock_uncertainty -setup 27 [get_clocks {core_clk apb_pclk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk apb_pclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# scan_en selects shift in every flop and opens every clock gate.
if {$scan_enable ne ""} {
    set_case_analysis $scan_enable [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
source [file join $constraints_dir wdec_derate.sdc]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside  [at_mean_arrival apb_pclk]

# Stream input
set stream_inputs  [get_ports {s_axis_tdata[*] s_axis_tdest[*] s_axis_tvalid s_axis_tlast}]
set stream_outputs [get_ports s_axis_tready]
set_input_delay  {*}$core_outside -max 365 $stream_inputs
set_input_delay  {*}$core_outside -min 0   $stream_inputs
set_output_delay {*}$core_outside -max 365 $stream_outputs
set_output_delay {*}$core_outside -min 0   $stream_outputs

# Weight link
set link_inputs  [get_ports wl_credit]
set link_outputs [get_ports {wl_valid wl_seg_valid[*] wl_seg_last[*] wl_data[*]}]
set_input_delay  {*}$core_outside -max 410 $link_inputs
set_input_delay  {*}$core_outside -min 0   $link_inputs
set_output_delay {*}$core_outside -max 410 $link_outputs
set_output_delay {*}$core_outside -min 0   $link_outputs

# APB
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max 2500 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 2500 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# Scan, with the last chain on apb_pclk
set scan_chains  [llength [get_ports {scan_in[*]}]]
set apb_chain    [expr {$scan_chains - 1}]
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
    lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set apb_scan_inputs  [get_ports "scan_in\[$apb_chain\]"]
set apb_scan_outputs [get_ports "scan_out\[$apb_chain\]"]
set_input_delay  {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay  {*}$core_outside -min 0            $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0            $core_scan_outputs
set_input_delay  {*}$apb_outside  -max 2500         $apb_scan_inputs
set_input_delay  {*}$apb_outside  -min 0            $apb_scan_inputs
set_output_delay {*}$apb_outside  -max 2500         $apb_scan_outputs
set_output_delay {*}$apb_outside  -min 0            $apb_scan_outputs

# In the flow scan_en is left free, so that shift paths get hold repair too.
# It switches only while the clock is stopped or at the shift rate, and no
# mode times it at the functional period, so the flow does not time it.
if {$scan_enable eq ""} {
    set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Both resets are asserted at any time and pass a two-flop synchronizer in
# each domain that uses them. The bound of one core period keeps each
# synchronizer's first stage close to the pin, and hold has no meaning here.
set reset_inputs [get_ports {core_rst_n apb_presetn}]
set_max_delay 909 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Each reset port is clocked by its own domain, so that no input is left
# without a delay. The delay counts from the clock's source edge rather than
# from the mean arrival at the registers, because the bound above ignores
# clock latency at the capture end and so must not count it at the launch.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock apb_pclk 0 [get_ports apb_presetn]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# core_clk and apb_pclk are asynchronous. Every crossing is a four-phase
# handshake whose request and acknowledge pass two-flop synchronizers, while
# the data it qualifies stays stable for at least two cycles of the receiving
# clock. One core period bounds each path, so that the data settles before
# the synchronized request can select it. Hold is not checked across.
set_max_delay 909 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
