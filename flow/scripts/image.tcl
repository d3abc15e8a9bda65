# Layout picture of a stage database

source $::env(FLOW_SCRIPTS)/setup.tcl
read_db $results/$::env(FLOW_IMAGE_STAGE).odb

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible $::env(FLOW_IMAGE_POWER)
gui::set_display_controls "Nets/Ground" visible $::env(FLOW_IMAGE_POWER)
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 900.0}] $reports/$::env(FLOW_IMAGE_STAGE).png
