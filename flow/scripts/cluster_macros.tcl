# ============================================================================
# cluster_macros.tcl
# Slice placement on the spine, row cuts and taps
# ============================================================================

source [file join [file dirname [info script]] views.tcl]
open_stage floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]

# ----------------------------------------------------------------------------
# Slices by index
# ----------------------------------------------------------------------------
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "wdec_slice"} continue
    if {![regexp {(\d+)$} [$inst getName] -> index]} {
        error "macros: no index in slice instance [$inst getName]"
    }
    dict set slices $index [$inst getName]
}
if {[lsort -integer [dict keys $slices]] ne {0 1 2 3 4 5 6 7}} {
    error "macros: expected slices 0 to 7, found [dict keys $slices]"
}

# ----------------------------------------------------------------------------
# Slice rows
# ----------------------------------------------------------------------------
# Slice k sits in row k/2 from the south, in the west column when k is even
# and in the east column when it is odd. West copies are mirrored about the
# vertical axis, so both columns face the spine with their pins in the same
# south-to-north order.
set master [[ord::get_db] findMaster wdec_slice]
set slice_width  [expr {double([$master getWidth]) / $dbu}]
set slice_height [expr {double([$master getHeight]) / $dbu}]
set channel 10.8
set strip   21.6

dict for {index name} $slices {
    set row [expr {$index / 2}]
    set y [expr {$core_y + $strip + $row * ($slice_height + $channel)}]
    if {$index % 2 == 0} {
        place_macro -macro_name $name -location [list $core_x $y] -orientation MY
    } else {
        place_macro -macro_name $name \
            -location [list [expr {$core_x + $core_width - $slice_width}] $y] -orientation R0
    }
}

# ----------------------------------------------------------------------------
# Collection pipeline
# ----------------------------------------------------------------------------
# A slice output register reaches wl_data through three spine stages and the
# link register, the same four cycles from every row. The placer cannot see
# that, and left alone it keeps the south stage beside its slice. The south
# stage and the link register of each slice are therefore held in the south
# strip, on the half that holds the slice's segment pins. The capture and
# middle stages then settle between their neighbours.
set half_x   [expr {$core_x + $core_width / 2}]
set strip_y1 [expr {$core_y + $strip}]
set halves [list \
    west [list $core_x $core_y $half_x $strip_y1] \
    east [list $half_x $core_y [expr {$core_x + $core_width}] $strip_y1]]

foreach {side box} $halves {
    set region [odb::dbRegion_create $block south_$side]
    $region setRegionType INCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region south_$side]

    set members 0
    dict for {index name} $slices {
        if {($index % 2 == 0) != ($side eq "west")} continue
        foreach prefix [list "u_spine/gen_collect\\\[$index\\\].u_south/" \
                             "u_spine/u_link_control/gen_segment\\\[$index\\\]."] {
            set found 0
            foreach inst [$block getInsts] {
                if {[string first $prefix [$inst getName]] == 0} {
                    $group addInst $inst
                    incr found
                }
            }
            if {!$found} { error "macros: $prefix matches no instance" }
            incr members $found
        }
    }
    puts "macros: $members cells held in the $side half of the south strip"
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.0 \
    -halo_width_y 1.0

write_db $build_dir/macros.odb
