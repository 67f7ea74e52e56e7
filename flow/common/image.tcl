# ------------------------------------------------------------------
# image.tcl   Layout picture of a placed stage
# ------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF) $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Supply straps are left out so that the cells stay visible.
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_PNG)
