read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and pins, without the grid
save_image -resolution 1.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
