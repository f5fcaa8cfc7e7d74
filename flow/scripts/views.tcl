# ============================================================================
# views.tcl
# Liberty views, corners and stage loading
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set level        $::env(LEVEL)
set build_dir    $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Standard cells are read first, so that the SDC is taken in ps and fF.
# A timing model is written in a session with its own corner alone, because
# with several loaded every model takes the slow clock-to-output.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
source $platform_dir/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
    set flavour [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {LVT RVT SLVT} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            read_liberty -corner $corner [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${flavour}_nldm_$release.lib*]
        }
    }
    foreach sram {fakeram_256x64 fakeram7_128x64} {
        read_liberty -corner $corner $platform_dir/lib/NLDM/$sram.lib
    }
    if {$level eq "wdec_cluster"} {
        read_liberty -corner $corner $::env(SLICE_LIB_[string toupper $corner])
    }
}

# ----------------------------------------------------------------------------
# Previous stage
# ----------------------------------------------------------------------------
# Every stage starts from the database of the one before, with the flow
# constraints, the level's routing layers and the wire parasitics. The
# platform takes clock wires at 51 ohm/um, while the tree will run on M5.
proc open_stage {previous} {
    read_db $::build_dir/$previous.odb
    read_sdc $::env(SDC_FLOW)
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
    }
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Each layer's obstruction covers the whole slice. The tool's bloated box
# follows the placed cells, so the placed and the routed abstracts differed,
# and the cluster could route in the strip between that box and the edge.
proc write_slice_abstract {file} {
    write_abstract_lef -bloat_occupied_layers $file
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set outline [format "RECT 0 0 %.3f %.3f ;" \
        [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
    set handle [open $file r]
    set text [read $handle]
    close $handle
    set start [string first "  OBS" $text]
    if {$start < 0} {
        error "abstract: no obstruction section in $file"
    }
    set obstructions [regsub -all {RECT +[-0-9.]+ +[-0-9.]+ +[-0-9.]+ +[-0-9.]+ *;} \
        [string range $text $start end] $outline]
    set handle [open $file w]
    puts -nonewline $handle "[string range $text 0 [expr {$start - 1}]]$obstructions"
    close $handle
}
