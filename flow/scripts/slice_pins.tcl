# ============================================================================
# slice_pins.tcl
# Decoder slice pins on the spine-facing west edge
# ============================================================================

source [file join [file dirname [info script]] views.tcl]
open_stage macros

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------
# South to north: outputs towards the link, then clock, reset, scan and idle,
# then inputs towards the stream. Mirrored copies keep the same order.
proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    return [lsort -dictionary $names]
}
set order [concat \
    [port_names {out_data[*]}] [port_names {out_last out_valid out_avail out_release}] \
    [port_names clk] [port_names rst_n] [port_names scan_en] \
    [port_names {scan_in[*]}] [port_names {scan_out[*]}] [port_names idle] \
    [port_names {in_credit in_valid}] [port_names {in_kind[*]}] [port_names {in_data[*]}]]

set missing [lmap name [port_names *] { expr {$name in $order ? [continue] : $name} }]
if {[llength $missing] || [llength $order] != [llength [lsort -unique $order]]} {
    error "pins: ports outside the pin order: $missing"
}

# ----------------------------------------------------------------------------
# Positions
# ----------------------------------------------------------------------------
# The pins share the west edge between the transpose bands evenly, on M4
# tracks (offset 0.012, pitch 0.048), with 2 um kept clear at each band.
set sram_height 42.0
set bottom [expr {double([$core yMin]) / $dbu + $sram_height + 2.0}]
set top    [expr {double([$core yMax]) / $dbu - $sram_height - 2.0}]
set pitch  [expr {($top - $bottom) / [llength $order]}]
set x      [expr {double([$core xMin]) / $dbu}]

set y [expr {$bottom + $pitch / 2}]
foreach name $order {
    set track [expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}]
    place_pin -pin_name $name -layer M4 -location [list $x $track] \
        -pin_size {0.240 0.024} -force_to_die_boundary
    set y [expr {$y + $pitch}]
}
puts [format "pins: %d pins on the west edge at %.3f um pitch" [llength $order] $pitch]

write_db $build_dir/pins.odb
