# Picture of a placed or routed level from its DEF: IMAGE_DEF, IMAGE_MACROS, IMAGE_FILE

source flow/kit.tcl
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs [kit_macro_lefs $::env(IMAGE_MACROS)]] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells and macros without the supply wires, which would cover every row
save_image -width 700 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
