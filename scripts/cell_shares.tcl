# ============================================================================
# cell_shares.tcl
# Hold-buffer area and SLVT shares of a layout
# ============================================================================
# Run in openroad with ODB set to a routed database. Hold buffers are the
# cells that repair_timing -hold inserted, whose names start with "hold".
# Fill, decap and tap cells are not standard logic and are left out.

proc fail {message} {
    puts "cell_shares: FAIL $message"
    exit 1
}

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} { fail "no readable ODB" }
set hold_limit [expr {[info exists ::env(HOLD_SHARE_PCT)] ? $::env(HOLD_SHARE_PCT) : 10.0}]
set slvt_limit [expr {[info exists ::env(SLVT_SHARE_PCT)] ? $::env(SLVT_SHARE_PCT) : 28.0}]
read_db $::env(ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------
set cells 0
set slvt 0
set area 0.0
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[regexp {^(FILLER|FILLERxp5|DECAP|TAPCELL)} $name]} continue
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_SL $name]} { incr slvt }
    if {[string match hold* [$inst getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $cell_area}]
    }
}
if {$cells == 0} { fail "no standard cells in $::env(ODB)" }

set hold_share [expr {100.0 * $hold_area / $area}]
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "cell_shares: %d standard cells, %.1f um2" $cells $area]
puts [format "cell_shares: hold buffers %d, %.1f um2, %.2f%% of standard-cell area (limit %.0f%%)" \
    $hold_cells $hold_area $hold_share $hold_limit]
puts [format "cell_shares: SLVT %d cells, %.2f%% of standard cells (limit %.0f%%)" \
    $slvt $slvt_share $slvt_limit]

set failed {}
if {$hold_share > $hold_limit} { lappend failed [format "hold buffers %.2f%%" $hold_share] }
if {$slvt_share > $slvt_limit} { lappend failed [format "SLVT %.2f%%" $slvt_share] }
if {[llength $failed]} { fail [join $failed {, }] }
puts "cell_shares: PASS"
exit 0
