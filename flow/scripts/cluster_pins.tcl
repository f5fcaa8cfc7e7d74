# ============================================================================
# cluster_pins.tcl
# Decompression cluster pins on the north and south edges
# ============================================================================

source [file join [file dirname [info script]] views.tcl]
open_stage macros

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    return [lsort -dictionary $names]
}

# Bits of one link segment, segment k being wl_data[128k+127:128k]
proc segment_bits {segment} {
    set names {}
    for {set bit 0} {$bit < 128} {incr bit} {
        lappend names "wl_data\[[expr {128 * $segment + $bit}]\]"
    }
    return $names
}

# ----------------------------------------------------------------------------
# Pin order, west to east
# ----------------------------------------------------------------------------
# North: APB, scan, then the stream over the spine. The scan pins sit beside
# the APB crossing and status registers, which are the ungated core flops of
# the north strip that start and end the scan chains. South: the segments of
# the west slices, the link control with the core clock at the middle of the
# edge, then the segments of the east slices.
set north [concat \
    [port_names {apb_pclk apb_presetn apb_psel apb_penable apb_pwrite}] \
    [port_names {apb_paddr[*]}] [port_names {apb_pwdata[*]}] [port_names {apb_prdata[*]}] \
    [port_names {apb_pready apb_pslverr}] \
    [port_names scan_en] [port_names {scan_in[*]}] [port_names {scan_out[*]}] \
    [port_names {s_axis_tvalid s_axis_tready s_axis_tlast}] [port_names {s_axis_tdest[*]}] \
    [port_names {s_axis_tdata[*]}]]
set south [concat \
    [segment_bits 0] [segment_bits 2] [segment_bits 4] [segment_bits 6] \
    [port_names wl_valid] [port_names {wl_seg_valid[*]}] \
    [port_names core_clk] [port_names core_rst_n] [port_names wl_credit] \
    [port_names {wl_seg_last[*]}] \
    [segment_bits 1] [segment_bits 3] [segment_bits 5] [segment_bits 7]]

set order [concat $north $south]
set missing [lmap name [port_names *] { expr {$name in $order ? [continue] : $name} }]
if {[llength $missing] || [llength $order] != [llength [lsort -unique $order]]} {
    error "pins: ports outside the pin order: $missing"
}

# ----------------------------------------------------------------------------
# Positions
# ----------------------------------------------------------------------------
# Pins share each edge evenly, on M5 tracks (offset 0.012, pitch 0.048).
set left  [expr {double([$core xMin]) / $dbu + 1.0}]
set right [expr {double([$core xMax]) / $dbu - 1.0}]
foreach {edge names} [list north $north south $south] {
    set y [expr {$edge eq "north" ? double([$die yMax]) / $dbu : double([$die yMin]) / $dbu}]
    set pitch [expr {($right - $left) / [llength $names]}]
    set x [expr {$left + $pitch / 2}]
    foreach name $names {
        set track [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
        place_pin -pin_name $name -layer M5 -location [list $track $y] \
            -pin_size {0.024 0.240} -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    puts [format "pins: %d pins on the %s edge at %.3f um pitch" [llength $names] $edge $pitch]
}

write_db $build_dir/pins.odb
