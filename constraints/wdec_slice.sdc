# ============================================================================
# wdec_slice.sdc
# Decoder slice constraints, shared by every mode
# ============================================================================
# The mode file sets core_period, port_budget and scan_enable before sourcing
# this file. scan_enable is 0 or 1 for case analysis, or empty for the flow
# and the timing model, which keeps the arcs of both modes.

set constraints_dir [file dirname [file normalize [info script]]]
set model_view [expr {[info exists ::timing_model_view] && $::timing_model_view}]

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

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

# The SRAMs have a typical view only, so they carry twice the cell derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
# The timing model is written without a driver, because the model would
# otherwise count the driver's delay into every arc of the clock pin.
if {!$model_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every slice port is registered inside the slice, so the spine receives
# port_budget of each period and the slice keeps the rest. In mode func that
# leaves the slice 909 - 590 - 27 = 292 ps for a pin buffer, up to 100 um of
# wire and the scan mux setup; the spine's 590 ps hold its own register, its
# wire to the slice edge and up to 100 ps of skew between the two trees.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# The flow times the inputs' hold against an earlier arrival than sign-off
# does. With the same margin everywhere, the routed slice still missed hold
# by up to 29 ps on its input-port registers (run slice-s2).
if {![info exists input_hold_margin]} {
    set input_hold_margin 0
}
set input_min [expr {-$input_hold_margin}]

set dispatch_inputs   [get_ports {in_valid in_kind[*] in_data[*]}]
set dispatch_outputs  [get_ports in_credit]
set collection_inputs [get_ports out_release]
set collection_outputs [get_ports {out_avail out_valid out_last out_data[*]}]
set control_inputs    [get_ports rst_n]
set control_outputs   [get_ports idle]
set scan_inputs       [get_ports {scan_in[*]}]
set scan_outputs      [get_ports {scan_out[*]}]

# Dispatch
set_input_delay  {*}$outside -max $port_budget $dispatch_inputs
set_input_delay  {*}$outside -min $input_min   $dispatch_inputs
set_output_delay {*}$outside -max $port_budget $dispatch_outputs
set_output_delay {*}$outside -min 0            $dispatch_outputs

# Collection
set_input_delay  {*}$outside -max $port_budget $collection_inputs
set_input_delay  {*}$outside -min $input_min   $collection_inputs
set_output_delay {*}$outside -max $port_budget $collection_outputs
set_output_delay {*}$outside -min 0            $collection_outputs

# Reset and status
set_input_delay  {*}$outside -max $port_budget $control_inputs
set_input_delay  {*}$outside -min $input_min   $control_inputs
set_output_delay {*}$outside -max $port_budget $control_outputs
set_output_delay {*}$outside -min 0            $control_outputs

# Scan
set_input_delay  {*}$outside -max $port_budget $scan_inputs
set_input_delay  {*}$outside -min $input_min   $scan_inputs
set_output_delay {*}$outside -max $port_budget $scan_outputs
set_output_delay {*}$outside -min 0            $scan_outputs

# In the flow scan_en is left free, so that shift paths get hold repair too.
# It switches only while the clock is stopped or at the shift rate, and no
# mode times it at the functional period, so the flow does not time it.
if {$scan_enable eq "" && !$model_view} {
    set_input_delay {*}$outside -max 0 [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}
