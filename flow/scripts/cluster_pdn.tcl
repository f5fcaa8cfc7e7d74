# ============================================================================
# cluster_pdn.tcl
# Decompression cluster power grid, M1 to M9 with bump feeds
# ============================================================================

source [file join [file dirname [info script]] views.tcl]
open_stage pins

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Spine rails and straps
# ----------------------------------------------------------------------------
# M1, M2 and M5 feed the spine cells as inside a slice. M6 crosses the whole
# cluster and lands on the M5 straps of the spine and of every slice, and M7
# takes it up to the mesh every 5.4 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.576 -spacing 0.192 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4  -offset 2.0

# ----------------------------------------------------------------------------
# Bump mesh
# ----------------------------------------------------------------------------
# Each rail has its own bump grid at a 50 um pitch, and VDD sits 25 um from
# VSS in both directions. Under every bump column runs a bundle of nine M9
# straps 1.6 um wide, so that a 16 um bump lands on seven of them, and the
# M9 straps are the cluster's supply pins. M8 and M9 carry power only.
#
# The first grid had five M9 straps a bundle, M8 only under the bump rows,
# and M6 and M7 at half their present widths and densities. Its static drop
# read 9.88% on VDD (cluster-ir1), and the largest currents ran through the
# M6 to M7 vias on each slice's middle row. On the power grid stage, the
# early analysis read 4.52% on VDD with that grid and an M8 strap every
# 10.8 um, and 2.96% with this one.
set bump_pitch  50.0
set bump_offset 25.0
set first_bump  17.5
set strap_width 1.6
foreach {net shift} [list VSS 0.0 VDD $bump_offset] {
    foreach lane {-9.6 -7.2 -4.8 -2.4 0.0 2.4 4.8 7.2 9.6} {
        set offset [expr {$first_bump + $shift + $lane - $strap_width / 2}]
        add_pdn_stripe -grid core -layer M9 -nets $net -width $strap_width \
            -pitch $bump_pitch -offset $offset
    }
}
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing [expr {2.7 - $strap_width}] \
    -pitch 5.4 -offset 2.0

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
# M5 over a slice is the slice's own, so the spine straps stop at its edge.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells wdec_slice \
    -orient {R0 MY} -halo {0 0 0 0} -obstructions M5
add_pdn_connect -grid slice -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Bump locations
# ----------------------------------------------------------------------------
# One line per bump, x and y in um on the M9 straps of its rail, for the
# drop analysis.
set bumps [open $build_dir/bumps.txt w]
foreach {net shift} [list VSS 0.0 VDD $bump_offset] {
    for {set x [expr {$first_bump + $shift}]} {$x < $core_width} {set x [expr {$x + $bump_pitch}]} {
        for {set y [expr {$first_bump + $shift}]} {$y < $core_height} {set y [expr {$y + $bump_pitch}]} {
            puts $bumps [format "%s %.3f %.3f" $net \
                [expr {$x + double([$core xMin]) / $dbu}] [expr {$y + double([$core yMin]) / $dbu}]]
        }
    }
}
close $bumps

write_db $build_dir/pdn.odb
