read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(FLOW_INPUT)

# the supply grid is left out so that the cells and the placement fences show
save_image -width 1600 -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false} $::env(FLOW_IMAGE)
