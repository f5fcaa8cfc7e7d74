# ============================================================================
# picture.tcl
# Placement and congestion pictures of the placed level
# ============================================================================

source [file join [file dirname [info script]] views.tcl]
open_stage detail

set reports $build_dir/reports
file mkdir $reports
global_route -allow_congestion

# Die only, about 1000 pixels tall
set die  [[ord::get_db_block] getDieArea]
set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
set area [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
               [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set resolution [expr {double([$die dy]) / $dbu / 1000}]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -resolution $resolution $reports/placement.png

gui::set_heatmap Routing rebuild
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -area $area -resolution $resolution $reports/congestion.png

exit
