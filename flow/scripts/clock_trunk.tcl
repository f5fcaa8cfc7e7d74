# ============================================================================
# clock_trunk.tcl
# Wide clock trunk on the upper layers
# ============================================================================

# Trunk nets take wires 0.16 um wide on M7, the next width that the layer's
# width table allows after the minimum, at twice the usual spacing. The
# other layers keep their defaults, so the pins are reached as usual.
proc assign_trunk_rule {nets} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$block getDbUnitsPerMicron]
    set rule  [$block findNonDefaultRule clock_trunk]
    if {$rule eq "NULL"} {
        set rule [odb::dbTechNonDefaultRule_create $block clock_trunk]
        foreach layer [$tech getLayers] {
            if {[$layer getType] ne "ROUTING"} { continue }
            set layer_rule [odb::dbTechLayerRule_create $rule $layer]
            if {[$layer getName] eq "M7"} {
                $layer_rule setWidth   [expr {round(0.16 * $dbu)}]
                $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
            } else {
                $layer_rule setWidth   [$layer getWidth]
                $layer_rule setSpacing [$layer getSpacing]
            }
        }
    }
    foreach net $nets { $net setNonDefaultRule $rule }
    puts "trunk: [llength $nets] nets on the wide rule"
}

# Nets of the slice H-tree from the root buffer to the row leaves
proc trunk_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[string match slice_clk_* [$net getName]] && ![string match *_leaf_clk [$net getName]]} {
            lappend nets $net
        }
    }
    return $nets
}
