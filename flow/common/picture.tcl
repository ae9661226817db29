read_db $::env(RESULTS_DIR)/$::env(PICTURE_DATABASE)

# The supply straps would hide the cells, so only signal shapes are drawn.
# Cells smaller than a pixel are not drawn, hence the fine resolution.
set resolution 0.12
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_FILE)
