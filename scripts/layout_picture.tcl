# Layout picture

# read the views and the layout
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# show cells and supply, hide signal wiring
gui::set_display_controls "Nets/*" visible false
foreach layer $::env(PICTURE_HIDDEN_LAYERS) {
  gui::set_display_controls "Layers/$layer" visible false
}
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_OUT)
