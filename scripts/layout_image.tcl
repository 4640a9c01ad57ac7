# openroad -exit scripts/layout_image.tcl, with TECH_TCL, LAYOUT_DEF and LAYOUT_PNG set and QT_QPA_PLATFORM=offscreen
source $::env(TECH_TCL)
read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# cells, macros and the upper signal layers; the lower layers and the mesh above M7 would hide them
set options {}
foreach layer {M1 M2 M3 V1 V2 V3 M8 M9 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 480 {*}$options $::env(LAYOUT_PNG)
