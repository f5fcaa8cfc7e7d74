# ============================================================================
# supply_straps.tcl
# Centre lines of the cluster's M9 supply straps
# ============================================================================
# Writes one line per M9 strap (net and x of its centre in um) for the
# sign-off feed points, from the database named by ODB to the file STRAPS.

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(STRAPS) w]
foreach name {VDD VSS} {
    set centres {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend centres [format %.3f [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]]
        }
    }
    if {![llength $centres]} { error "straps: no M9 strap on $name" }
    foreach x [lsort -real -unique $centres] { puts $out "$name $x" }
}
close $out
