# ======================================================================
# layout_image.tcl
# Picture of the final layout
# ======================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The supply grid would hide the cells, macros and routes
save_image -resolution 0.12 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
