# ============================================================================
# slice_macros.tcl
# Decoder slice SRAM placement, row cuts and taps
# ============================================================================

source [file join [file dirname [info script]] views.tcl]
open_stage floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x      [expr {double([$core xMin]) / $dbu}]
set core_y      [expr {double([$core yMin]) / $dbu}]
set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# ----------------------------------------------------------------------------
# SRAMs by master
# ----------------------------------------------------------------------------
set transpose {}
set bitstream {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x64  { lappend transpose [list [$inst getName] $inst] }
        fakeram7_128x64 { lappend bitstream [list [$inst getName] $inst] }
    }
}
set transpose [lsort -dictionary -index 0 $transpose]
set bitstream [lsort -dictionary -index 0 $bitstream]
if {[llength $transpose] != 8 || [llength $bitstream] != 3} {
    error "macros: expected 8 fakeram_256x64 and 3 fakeram7_128x64, found [llength $transpose] and [llength $bitstream]"
}

# ----------------------------------------------------------------------------
# Transpose bands
# ----------------------------------------------------------------------------
# SRAM k of set 0 and SRAM k of set 1 share their write data and meet in one
# read multiplexer, so they face each other across a channel, MY with pins
# east and R0 with pins west. The channel holds both macros' address, write
# data and set selection, and only one 64-bit word of each kind leaves it.
# Pairs 0 and 1 take the south band and pairs 2 and 3 the north band. The
# bands are flush with the core edges, so that no short row is left beside
# them.
#
# The west pairs' channels are wider than the east ones. With equal channels
# the west channels were the most congested part of the placed slice, next
# to the slice pins, and global routing overflowed 2,225 times at the
# north-west channel's mouth (slice-r5).
set sram_width  16.72
set sram_height 42.0
set channels     [expr {$core_width - 4 * $sram_width}]
set west_channel [expr {floor(0.58 * $channels / 0.054) * 0.054}]
set east_channel [expr {$channels - $west_channel}]

set by_index [dict create]
foreach entry $transpose {
    if {![regexp {g_sram\\?\[(\d+)\\?\]} [lindex $entry 0] -> index]} {
        error "macros: no SRAM index in [lindex $entry 0]"
    }
    dict set by_index $index [lindex $entry 0]
}
if {[lsort -integer [dict keys $by_index]] ne {0 1 2 3 4 5 6 7}} {
    error "macros: transpose SRAM indices [dict keys $by_index]"
}

foreach k {0 1 2 3} {
    set band [expr {$k / 2}]
    set pair [expr {$k % 2}]
    set channel [expr {$pair == 0 ? $west_channel : $east_channel}]
    set x [expr {$core_x + $pair * (2 * $sram_width + $west_channel)}]
    set y [expr {$band == 0 ? $core_y : $core_y + $core_height - $sram_height}]
    place_macro -macro_name [dict get $by_index $k] \
        -location [list $x $y] -orientation MY
    place_macro -macro_name [dict get $by_index [expr {$k + 4}]] \
        -location [list [expr {$x + $sram_width + $channel}] $y] -orientation R0
}
puts [format "macros: channels %.3f um (west) and %.3f um (east)" $west_channel $east_channel]

# Soft placement blockages keep the global placer out of the channels, 2 um
# from each pin edge; buffers and legalization may still use them. With
# logic in the channels the placed wirelength was 438 mm and global routing
# overflowed 542 times at the north channels' mouths (slice-r6); without,
# 363 mm and no overflow in a trial on the same netlist.
set dbu [$block getDbUnitsPerMicron]
foreach k {0 1 2 3} {
    set west [[$block findInst [dict get $by_index $k]] getBBox]
    set east [[$block findInst [dict get $by_index [expr {$k + 4}]]] getBBox]
    set blockage [odb::dbBlockage_create $block \
        [expr {[$west xMax] + 2 * $dbu}] [$west yMin] [expr {[$east xMin] - 2 * $dbu}] [$west yMax]]
    $blockage setSoft
}

# ----------------------------------------------------------------------------
# Bitstream and sign SRAMs
# ----------------------------------------------------------------------------
# The three 128x64 SRAMs stand in one column, flush with the east edge and
# pins west towards the middle region, centred between the bands. Abutted,
# their edge pins broke M4 spacing, so they stand 2.16 um apart, one row
# pair. The base is a multiple of 0.048 um, the M4 pin track pitch.
set small_width  16.72
set small_height 21.6
set middle [expr {$core_height - 2 * $sram_height}]
set small_gap 2.16
set gap [expr {($middle - 3 * $small_height - 2 * $small_gap) / 2}]
if {$gap < 14.0} {
    error [format "macros: %.2f um between the SRAM column and the bands, at least 14 needed" $gap]
}
set base [expr {floor(($core_y + $sram_height + $gap) / 0.048) * 0.048}]
set x [expr {$core_x + $core_width - $small_width}]
foreach entry $bitstream {
    place_macro -macro_name [lindex $entry 0] -location [list $x $base] -orientation R0
    set base [expr {$base + $small_height + $small_gap}]
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
# A halo of one site row width around each SRAM keeps cells off its pins.
tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.0 \
    -halo_width_y 1.0

write_db $build_dir/macros.odb
