# Pictures of a placed level: macros, pins and the placement density, then the RUDY congestion map.
# Cells are too small to draw at this size, so the density map shows where they went.
# A routed level gets one picture of its wiring.

proc save_views {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true

  # about 520 pixels across, to keep the file small
  set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  set resolution [expr {$width / 520.0}]

  # A routed level is drawn as its wiring, without heat maps.
  if {[info exists ::env(L2C_PICTURE_ROUTED)]} {
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    save_image -resolution $resolution $::env(L2C_PICTURE)
    return
  }
  gui::set_heatmap Placement GridX 4
  gui::set_heatmap Placement GridY 4
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -resolution $resolution $::env(L2C_PICTURE)

  gui::set_display_controls "Heat Maps/Placement Density" visible false
  gui::set_heatmap RUDY GridX 4
  gui::set_heatmap RUDY GridY 4
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  save_image -resolution $resolution $::env(L2C_CONGESTION_PICTURE)
}

# The GUI renders only inside gui::show, which closes again when the script ends
read_db $::env(L2C_PICTURE_DB)
gui::show save_views false
