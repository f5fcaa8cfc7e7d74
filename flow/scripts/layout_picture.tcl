# ============================================================================
# layout_picture.tcl
# Small picture of a routed level for the documents
# ============================================================================
# Usage: openroad -gui with PICTURE_DB and PICTURE_PNG set, offscreen.

read_db $::env(PICTURE_DB)

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set area  [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
                [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# About 480 pixels tall
set height     [expr {[info exists ::env(PICTURE_HEIGHT)] ? $::env(PICTURE_HEIGHT) : 480}]
set resolution [expr {double([$die dy]) / $dbu / $height}]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
# The supply mesh would hide everything below it
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -resolution $resolution $::env(PICTURE_PNG)
exit
