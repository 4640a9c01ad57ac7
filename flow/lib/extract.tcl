# openroad -exit flow/lib/extract.tcl, with TECH_TCL, FLOW_RC, EXTRACT_DEF and EXTRACT_SPEF set
# The router's own extraction read 40 ps more setup slack than sign-off's OpenRCX on the first routed block, so the
# final stage times the block on OpenRCX, with the via resistances of the flow's RC file as sign-off sets them.
source $::env(TECH_TCL)
read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set handle [open $::env(FLOW_RC)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer resistance]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000.0}]
  }
}
close $handle

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech(rcx_rules)
write_spef $::env(EXTRACT_SPEF)
