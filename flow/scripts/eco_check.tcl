# ============================================================================
# eco_check.tcl
# The router's own checker over the boxes of the repair's changed region
# ============================================================================
# Run by eco_incremental.tcl (check_region) in a session of its own, on the
# database that the route or round wrote (ECO_CHECK_ODB). ECO_CHECK_BOXES holds one
# box a line (x1 y1 x2 y2, database units); the markers of every box go to
# ECO_CHECK_REPORT in the format of detailed_route -output_drc.
#
# The gcell grid is set to 4 um first. With the grid that global routing
# left (0.57 um), the checker gave 25 markers in a 40 um box of cluster-e15,
# end-of-line keep-out and spacing markers among them at points where the
# wires meet the rules, and nine corner-spacing markers with a grid of
# 1.87 um or 4 um, the nine that sign-off lists there (cluster-s16). The
# grid is not written back: this session ends without writing the database.

read_db $::env(ECO_CHECK_ODB)
set_thread_count $::env(THREADS)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set block [ord::get_db_block]
set step [expr {4 * [$block getDbUnitsPerMicron]}]
set grid [$block getGCellGrid]
set die [$block getDieArea]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step

set output [open $::env(ECO_CHECK_REPORT) w]
set handle [open $::env(ECO_CHECK_BOXES) r]
set boxes 0
while {[gets $handle line] >= 0} {
    if {[llength $line] != 4 || [lsearch -not [lmap value $line { string is entier -strict $value }] 1] >= 0} {
        error "eco_check: unparsed line in $::env(ECO_CHECK_BOXES): $line"
    }
    set part $::env(ECO_CHECK_REPORT).box
    file delete $part
    drt::check_drc -box $line -output_file $part
    if {![file exists $part]} { error "eco_check: no report for box $line" }
    set in [open $part r]
    puts -nonewline $output [read $in]
    close $in
    file delete $part
    incr boxes
}
close $handle
close $output
puts "eco_check: $boxes boxes checked"
