# ============================================================================
# layout_picture.tcl: small PNG of a placed or routed database
# ============================================================================

# PICTURE_ODB names the database, PICTURE_PNG the picture, PICTURE_WIDTH
# its width in pixels. The picture is drawn in a hidden GUI session.
read_db $::env(PICTURE_ODB)

set picture_script {
  set block  [ord::get_db_block]
  set width  [ord::dbu_to_microns [[$block getDieArea] dx]]
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution [expr {$width / $::env(PICTURE_WIDTH)}] $::env(PICTURE_PNG)
}
gui::show $picture_script false
