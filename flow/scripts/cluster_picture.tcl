# ============================================================================
# cluster_picture.tcl
# Cluster layout and congestion pictures of one stage
# ============================================================================

source [file join [file dirname [info script]] views.tcl]
set stage $::env(STAGE)
open_stage $stage

set reports $build_dir/reports
file mkdir $reports

# Die only, about 1000 pixels tall
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set area  [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
                [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set resolution [expr {double([$die dy]) / $dbu / 1000}]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -resolution $resolution $reports/${stage}_layout.png

# Clock nets alone over the instances
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Layers/*" visible false
foreach layer {M4 M5 M6 M7 V4 V5 V6} { gui::set_display_controls "Layers/$layer" visible true }
save_image -area $area -resolution $resolution $reports/${stage}_clock.png

if {$stage eq "global_route"} {
    global_route -allow_congestion
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_heatmap Routing rebuild
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    save_image -area $area -resolution $resolution $reports/${stage}_congestion.png
}

exit
