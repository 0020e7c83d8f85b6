read_db $::env(IMAGE_DB)

# tree view
# cells and supplies hidden; the designed trunk, branches and taps in one
# colour, the builder's buffers below the taps and the split leaves' buffers
# in another, with their nets
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Shape Types/Pins" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Detailed view" visible true
select -type Inst -name clk_* -highlight 0
select -type Net -name clk_* -highlight 0
select -type Inst -name clkbuf_* -highlight 1
select -type Net -name clknet_* -highlight 1
select -type Inst -name clock_split_* -highlight 1
select -type Net -name clock_split_* -highlight 1
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width 900 \
  $::env(IMAGE)
