# Colfax-L2C layout picture of one stage

source flow/settings.tcl
read_db $::env(FLOW_IMAGE_DB)

# Draw at 6 um a pixel offscreen, with the supply nets hidden
save_image -resolution 6 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(FLOW_IMAGE_PNG)
