read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(FLOW_INPUT)

# the supply grid is left out so that the cells and the placement fences show;
# the top is 750 um long, and cells are drawn only above a few pixels each
save_image -width 6000 -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false} $::env(FLOW_IMAGE)
