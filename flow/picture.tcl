# ------------------------------------------------------------------------------
# picture.tcl    Layout picture of a stage
# ------------------------------------------------------------------------------

source flow/settings.tcl

foreach file $lef_files {
  read_lef $file
}
read_def $::env(FLOW_IN).def

save_image -resolution $::env(FLOW_RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(FLOW_OUT)
