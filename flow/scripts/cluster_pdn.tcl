# ============================================================================
# cluster_pdn.tcl
# Decompression cluster power grid, M1 to M9 with bump feeds
# ============================================================================

source [file join [file dirname [info script]] views.tcl]
open_stage pins

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_x     [expr {double([$core xMin]) / $dbu}]
set core_y     [expr {double([$core yMin]) / $dbu}]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Slice rows
# ----------------------------------------------------------------------------
# The drop analysis takes each slice's whole current at the slice's middle
# row, so every M5 supply pin of a slice carries it from there to the nearest
# M6 strap of its net. The pin is 0.12 um wide (3.9 ohm/um), and the 2 um
# from that row to the nearest VDD strap cost 20 mV of the 34 mV on VDD
# (cluster-s4). The M6 and M8 pitches divide the 207.36 um between slice
# rows, so that a VDD and a VSS strap of both layers pass beside the middle
# row of every slice.
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "wdec_slice"} continue
    set box [$inst getBBox]
    lappend rows [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
}
set rows [lsort -real -unique $rows]
set middle [lindex $rows 0]
set m6_pitch 4.32
set m8_pitch 5.76
foreach row $rows {
    foreach pitch [list $m6_pitch $m8_pitch] {
        set steps [expr {($row - $middle) / $pitch}]
        if {abs($steps - round($steps)) > 1e-6} {
            error "pdn: slice row at $row um is off the $pitch um strap pitch"
        }
    }
}

proc row_offset {centre pitch} {
    set offset [expr {fmod($centre - $::core_y, $pitch)}]
    expr {$offset < 0 ? $offset + $pitch : $offset}
}

# ----------------------------------------------------------------------------
# Rails and straps
# ----------------------------------------------------------------------------
# M1, M2 and M5 feed the spine cells as inside a slice. M6 crosses the whole
# cluster and lands on the M5 straps of the spine and of every slice, with
# two more pairs of straps outside the pair at each middle row. Over the
# spine and the strips M7 keeps the density that the spine's routing was
# placed and routed with (a fifth of the layer); over the slices it has a
# grid of its own below.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M6 -nets VDD -width 0.576 -pitch $m6_pitch \
    -offset [row_offset [expr {$middle - 0.384}] $m6_pitch]
add_pdn_stripe -grid core -layer M6 -nets VSS -width 0.576 -pitch $m6_pitch \
    -offset [row_offset [expr {$middle + 0.384}] $m6_pitch]
add_pdn_stripe -grid core -layer M6 -nets VSS -width 0.576 -pitch 207.36 \
    -offset [row_offset [expr {$middle - 1.152}] 207.36]
add_pdn_stripe -grid core -layer M6 -nets VDD -width 0.576 -pitch 207.36 \
    -offset [row_offset [expr {$middle + 1.152}] 207.36]
add_pdn_stripe -grid core -layer M6 -nets VDD -width 0.576 -pitch 207.36 \
    -offset [row_offset [expr {$middle - 1.92}] 207.36]
add_pdn_stripe -grid core -layer M6 -nets VSS -width 0.576 -pitch 207.36 \
    -offset [row_offset [expr {$middle + 1.92}] 207.36]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4  -offset 2.0

# ----------------------------------------------------------------------------
# Bump mesh
# ----------------------------------------------------------------------------
# Bump centres follow the specification's formula from the die outline, on
# the 0.08 um M9 grid. Under each bump column run five M9 straps 1.76 um
# wide, all of them under the 16 um bump. pdngen drops a strap closer than
# about 2.1 um to another of its net without a message, so they stand
# 3.92 um apart. M8 runs every 5.76 um on each net, 2.0 um wide, with VSS
# below and VDD above each slice's middle row. M8 and M9 carry power only.
proc bump_centres {length shift} {
    set count [expr {int(floor(($length - 45.0) / 50.0)) + 1}]
    set first [expr {($length - 50.0 * ($count - 1) - 25.0) / 2.0}]
    set centres {}
    for {set i 0} {$i < $count} {incr i} {
        lappend centres [expr {0.08 * round(($first + $shift + 50.0 * $i) / 0.08)}]
    }
    return $centres
}

set strap_width 1.76
set strap_pitch 3.92
foreach {net shift} {VSS 0.0 VDD 25.0} {
    foreach x [bump_centres $die_width $shift] {
        foreach lane {-2 -1 0 1 2} {
            add_pdn_stripe -grid core -layer M9 -nets $net -width $strap_width -pitch $die_width \
                -offset [expr {$x + $lane * $strap_pitch - $core_x}]
        }
    }
}
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.88 -pitch $m8_pitch \
    -offset [row_offset [expr {$middle - 1.44}] $m8_pitch]

# Cut pitches keep the V6 and V8 arrays to the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# M5 over a slice is the slice's own, so the spine straps stop short of its
# edge. M7 runs every 2.16 um on each net over the slices, half of the
# layer, because it alone spreads each slice's current from its middle row
# towards the bump rows 25 um away. The cluster's own signals use 17 mm of
# M7 and 5 mm of M6 over the eight slices (cluster-r5), well under 1% of
# the tracks there, so the dense straps cost its routing nothing. Over the
# spine and the strips, where the routing is, M7 stays at a fifth: a grid
# with M7 at half everywhere made global placement diverge (cluster-p5).
# The spine's M5 and M7 stop 1 um short of each slice, so that no core
# strap meets a slice strap of the other net end to end.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells wdec_slice \
    -orient {R0 MY} -halo {1 1 1 1} -obstructions {M5 M7}
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 0.256 -pitch 2.16 -offset 1.0
add_pdn_connect -grid slice -layers {M5 M6}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Bump locations
# ----------------------------------------------------------------------------
# One line per bump, x and y in um from the die origin, for the drop analysis.
set bumps [open $build_dir/bumps.txt w]
foreach {net shift} {VSS 0.0 VDD 25.0} {
    foreach x [bump_centres $die_width $shift] {
        foreach y [bump_centres $die_height $shift] {
            puts $bumps [format "%s %.3f %.3f" $net $x $y]
        }
    }
}
close $bumps

write_db $build_dir/pdn.odb
