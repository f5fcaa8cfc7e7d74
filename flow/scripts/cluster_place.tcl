# ============================================================================
# cluster_place.tcl
# Cluster global placement and scan chains through the slices
# ============================================================================

source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] cluster_scan_chains.tcl]
open_stage pdn
source [file join [file dirname [info script]] cluster_rc.tcl]

# ----------------------------------------------------------------------------
# Credit input register at its pin
# ----------------------------------------------------------------------------
# The placer drew the credit register to the credit counter in the spine's
# middle, 383 um from the wl_credit pin, and the input path took 335 ps in
# five wire buffers (flat-9: setup -3.2 ps). The register and the gate ahead
# of it are held beside the pin through global placement, and the counter
# keeps a full cycle from it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set credit_pin [$block findBTerm wl_credit]
set pin_box    [[lindex [$credit_pin getBPins] 0] getBBox]
set credit_cells {}
set nets [list [$credit_pin getNet]]
for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [lsearch -exact $credit_cells $inst] >= 0} { continue }
            lappend credit_cells $inst
            if {[[$inst getMaster] isSequential]} { continue }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
            }
        }
    }
    set nets $next
}
set credit_registers [lmap inst $credit_cells { expr {[[$inst getMaster] isSequential] ? $inst : [continue]} }]
if {[llength $credit_registers] != 1 || [llength $credit_cells] > 3} {
    error "place: wl_credit reaches [llength $credit_registers] registers through [llength $credit_cells] cells"
}
foreach inst $credit_cells {
    $inst setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$pin_box yMax] + 2 * $dbu}]
    $inst setPlacementStatus FIRM
    puts "place: [$inst getName] held beside wl_credit"
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement \
    -density $::env(PLACE_DENSITY) \
    -pad_left 1 -pad_right 1 \
    -timing_driven \
    -routability_driven
foreach inst $credit_cells { $inst setPlacementStatus PLACED }

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
stitch_cluster_chains

write_db $build_dir/place.odb
