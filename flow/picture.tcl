# Picture of a stage's DEF, without the supply nets (offscreen Qt, no window)

foreach lef [concat [list $::env(FLOW_TECH_LEF)] $::env(FLOW_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
