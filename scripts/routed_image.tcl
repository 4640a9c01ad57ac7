# openroad -exit scripts/routed_image.tcl, with TECH_TCL, LAYOUT_DEF and LAYOUT_PNG set and QT_QPA_PLATFORM=offscreen
source $::env(TECH_TCL)
read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# signal routing on M2 to M7; M1, the supply nets and the mesh above M7 would hide it
set options {}
foreach layer {M1 V1 M8 M9 V7 V8 Pad} {
  lappend options -display_option [list Layers/$layer false]
}
foreach control {Nets/Power Nets/Ground Misc/Instances/Names Misc/Instances/Pins} {
  lappend options -display_option [list $control false]
}
save_image -width 720 {*}$options $::env(LAYOUT_PNG)
