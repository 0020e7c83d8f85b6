read_db $::env(IMAGE_DB)

# placement view
# supply straps and signal pins are hidden to keep the picture readable and small
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Shape Types/Pins" visible false
# the routed view keeps the signal layers, and the placement views hide them
if { ![info exists ::env(IMAGE_ROUTED)] } {
  gui::set_display_controls "Layers/*" visible false
}
gui::set_display_controls "Misc/Detailed view" visible true

set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width 900 \
  $::env(IMAGE)
