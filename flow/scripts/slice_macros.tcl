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
# Each band holds one set of four SRAMs as two facing pairs, MY with pins east
# and R0 with pins west, around a channel that holds their registers. The
# bands are flush with the core edges, so that no short row is left beside
# them. The first set in name order takes the south band.
set sram_width  16.72
set sram_height 42.0
set channel [expr {$core_width / 2 - 2 * $sram_width}]
set pair_pitch [expr {2 * $sram_width + $channel}]

foreach {band y} [list 0 $core_y 1 [expr {$core_y + $core_height - $sram_height}]] {
    for {set pair 0} {$pair < 2} {incr pair} {
        set index [expr {4 * $band + 2 * $pair}]
        set x [expr {$core_x + $pair * $pair_pitch}]
        place_macro -macro_name [lindex $transpose $index 0] \
            -location [list $x $y] -orientation MY
        place_macro -macro_name [lindex $transpose [expr {$index + 1}] 0] \
            -location [list [expr {$x + $sram_width + $channel}] $y] -orientation R0
    }
}

# ----------------------------------------------------------------------------
# Bitstream and sign SRAMs
# ----------------------------------------------------------------------------
# The three 128x64 SRAMs stand in one column, flush with the east edge and
# pins west towards the middle region, centred between the bands. The base
# is a multiple of 0.048 um, the M4 pin track pitch.
set small_width  16.72
set small_height 21.6
set middle [expr {$core_height - 2 * $sram_height}]
set gap [expr {($middle - 3 * $small_height) / 2}]
if {$gap < 14.0} {
    error [format "macros: %.2f um between the SRAM column and the bands, at least 14 needed" $gap]
}
set base [expr {floor(($core_y + $sram_height + $gap) / 0.048) * 0.048}]
set x [expr {$core_x + $core_width - $small_width}]
foreach entry $bitstream {
    place_macro -macro_name [lindex $entry 0] -location [list $x $base] -orientation R0
    set base [expr {$base + $small_height}]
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
