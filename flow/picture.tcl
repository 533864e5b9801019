gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
if {$::picture_heat_map ne ""} {
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Heat Maps/$::picture_heat_map" visible true
    gui::set_heatmap Routing ShowLegend 1
}
gui::fit
save_image -width 800 $::picture_file
