# Picture of a layout, drawn from its DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Supply straps would hide the cells. The resolution is in um a pixel.
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
