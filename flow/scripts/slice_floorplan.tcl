# ============================================================================
# slice_floorplan.tcl
# Decoder slice outline, rows and tracks
# ============================================================================

source [file join [file dirname [info script]] views.tcl]
open_stage scan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Utilization is standard-cell area over the core less the macros. Taps,
# repair, the tree and hold buffers add to the scan netlist's area: with 2%
# allowed, the routed slice-r3 ended at 54.1%, so 6% is allowed now.
set utilization 0.52
set repair_growth 1.06
set placed_area [expr {$cell_area * $repair_growth}]

# Four slice rows on two columns make the cluster about 1:3, so the slice is
# about 2:3, width to height. The width holds a band of four transpose SRAMs,
# two facing pairs around channels of at least 14 um. The height is a
# multiple of 2.16 um, so that macros flush with either edge stay on the M4
# pin tracks and the rows pair up.
set aspect      1.5
set sram_width  16.72
set channel     14.0
set site_width  0.054
set height_step 2.16
set core_area [expr {$placed_area / $utilization + $macro_area}]
set width [expr {max(sqrt($core_area / $aspect), 4 * $sram_width + 2 * $channel)}]
set width [expr {ceil($width / (2 * $site_width)) * 2 * $site_width}]
set height [expr {ceil($core_area / $width / $height_step) * $height_step}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, derived core %.3f x %.3f um" \
    $cell_area $macro_area $width $height]

# The outline is frozen at the core that the rules above gave for the RTL
# frozen with it, so that the cluster keeps its slice abstract when the
# netlist moves a little. A change of more than 2% in area needs a new one.
set frozen_width  127.980
set frozen_height 192.240
if {abs($width * $height / ($frozen_width * $frozen_height) - 1.0) > 0.02} {
    error [format "floorplan: derived core %.3f x %.3f um is over 2%% from the frozen %.3f x %.3f um" \
        $width $height $frozen_width $frozen_height]
}
set width  $frozen_width
set height $frozen_height
puts [format "floorplan: expected utilization %.1f%% (plan measure), %.1f%% (with macros)" \
    [expr {100 * $placed_area / ($width * $height - $macro_area)}] \
    [expr {100 * ($placed_area + $macro_area) / ($width * $height)}]]

# ----------------------------------------------------------------------------
# Rows and tracks
# ----------------------------------------------------------------------------
# A margin around the core lets the outer rails take their vias. North and
# south it is 2.16 um, so that the core edge stays on the M4 pin tracks.
set margin_x 0.54
set margin_y 2.16
initialize_floorplan \
    -die_area  [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$width + $margin_x}] [expr {$height + $margin_y}]] \
    -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

write_db $build_dir/floorplan.odb
