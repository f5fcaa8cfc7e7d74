# ============================================================================
# cluster_floorplan.tcl
# Decompression cluster outline, rows and tracks
# ============================================================================

source [file join [file dirname [info script]] views.tcl]
open_stage scan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Slice master
# ----------------------------------------------------------------------------
set slice [[ord::get_db] findMaster wdec_slice]
set slice_width  [expr {double([$slice getWidth]) / $dbu}]
set slice_height [expr {double([$slice getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Two slice columns face a 30 um spine. Four slice rows stand between a north
# strip (stream, APB and scan registers) and a south strip (link register
# bank, credit logic, clock entry), with 10.8 um channels between the rows.
# Every step is a multiple of 2.16 um, so that each slice keeps its M4 pin
# tracks and the rows of the spine line up with the slices' own.
set spine   30.24
set channel 10.8
set strip   21.6
set width  [expr {2 * $slice_width + $spine}]
set height [expr {2 * $strip + 4 * $slice_height + 3 * $channel}]

puts [format "floorplan: slice %.3f x %.3f um, cluster core %.3f x %.3f um (1:%.2f)" \
    $slice_width $slice_height $width $height [expr {$height / $width}]]

# ----------------------------------------------------------------------------
# Rows and tracks
# ----------------------------------------------------------------------------
# The same margins as the slice's let the outer rails take their vias.
set margin_x 0.54
set margin_y 2.16
initialize_floorplan \
    -die_area  [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$width + $margin_x}] [expr {$height + $margin_y}]] \
    -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

write_db $build_dir/floorplan.odb
