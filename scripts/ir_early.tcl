# ============================================================================
# ir_early.tcl
# Early static drop of the placed cluster with cell power
# ============================================================================
# Run from the project root with the cluster flow settings. Power is taken
# at the slow corner with default activity: the spine's cells from their
# Liberty, each slice from its own placed power report plus 3 mW for each of
# its eleven SRAMs. Each rail is fed at its own bumps on the M9 straps.

set ::env(CORNERS) slow
source flow/scripts/views.tcl

read_db $build_dir/[expr {[info exists ::env(IR_SOURCE)] ? $::env(IR_SOURCE) : "detail"}].odb
read_sdc $::env(SDC_FLOW)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Layer resistance
# ----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the analysis. These
# are the extraction rules' values. Sign-off takes M9 at about 0.4 ohm a
# square, so the bundles' width matters more there than here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------------
# Slice power
# ----------------------------------------------------------------------------
set file [open $::env(SLICE_POWER)]
set text [read $file]
close $file
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> slice_total] ||
    ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> slice_macro]} {
    error "ir: no Total or Macro line in $::env(SLICE_POWER)"
}
set sram_watts  [expr {11 * 3.0e-3}]
set slice_watts [expr {$slice_total - $slice_macro + $sram_watts}]
set slices [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getName] eq "wdec_slice" ? [$inst getName] : [continue]}
}]
if {[llength $slices] != 8} {
    error "ir: expected 8 slices, found [llength $slices]"
}
foreach name $slices {
    set_pdnsim_inst_power -inst $name -power $slice_watts
}
puts [format "ir: slice %.2f mW (cells %.2f, SRAMs %.2f), 8 slices" \
    [expr {1e3 * $slice_watts}] [expr {1e3 * ($slice_total - $slice_macro)}] [expr {1e3 * $sram_watts}]]

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
# One source a bump, 16 um wide, on its rail's M9 bundle, at the slow
# corner's supply.
set supply {VDD 0.63 VSS 0.0}
set bumps [open $build_dir/bumps.txt]
set sources {}
while {[gets $bumps line] >= 0} {
    lassign $line net x y
    dict lappend sources $net [list $x $y]
}
close $bumps

set summary [open $reports/ir.txt w]
foreach net {VDD VSS} {
    set file [open $build_dir/bumps_$net.vsrc w]
    foreach point [dict get $sources $net] {
        puts $file "[lindex $point 0],[lindex $point 1],16,[dict get $supply $net]"
    }
    close $file

    tee -file $reports/ir_$net.log [list analyze_power_grid -net $net -corner slow \
        -vsrc $build_dir/bumps_$net.vsrc -voltage_file $reports/ir_$net.csv]
    set log [open $reports/ir_$net.log]
    set text [read $log]
    close $log
    if {![regexp {Percentage drop\s*:\s*(\S+)} $text -> percent] ||
        ![regexp {Worstcase IR drop\s*:\s*(\S+)} $text -> worst]} {
        error "ir: no drop figure for $net in $reports/ir_$net.log"
    }
    puts $summary [format "%-4s %-6d bumps  worst drop %s  (%s%%)" $net [llength [dict get $sources $net]] $worst $percent]
}
close $summary
