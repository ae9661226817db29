read_db $::env(RESULTS_DIR)/$::env(PICTURE_DATABASE)

# The supply straps would hide the cells, so only signal shapes are drawn.
# Cells smaller than a pixel are not drawn, hence the fine resolution.
set resolution 0.12
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]

# With PICTURE_CLOCK = 1 only the clock nets are drawn.
if {[info exists ::env(PICTURE_CLOCK)] && $::env(PICTURE_CLOCK)} {
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Reset false}
}
save_image -resolution $resolution {*}$options $::env(PICTURE_FILE)
