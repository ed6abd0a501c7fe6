# Picture of a placed or routed level from its DEF: IMAGE_DEF, IMAGE_MACROS, IMAGE_FILE, and optionally
# IMAGE_LEFS (abstracts of hardened blocks) and IMAGE_WIDTH in pixels

source flow/kit.tcl
read_lef $kit_tech_lef
set extra_lefs [expr {[info exists ::env(IMAGE_LEFS)] ? $::env(IMAGE_LEFS) : {}}]
foreach lef [concat $kit_cell_lefs [kit_macro_lefs $::env(IMAGE_MACROS)] $extra_lefs] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells and macros without the supply wires, which would cover every row. A cell is drawn only once
# it is about a pixel high, which sets the width of a large level's picture.
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 700}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Welltap false} -display_option {Instances/Physical/Endcap false} \
  $::env(IMAGE_FILE)
