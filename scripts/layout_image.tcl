# openroad -exit scripts/layout_image.tcl, with TECH_TCL, LAYOUT_DEF and LAYOUT_PNG set
source $::env(TECH_TCL)
read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M4 M5 M7 M8 M9} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
save_image -resolution 0.1 $::env(LAYOUT_PNG)
