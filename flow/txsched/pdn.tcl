# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, M6 and M7 straps, and the M8 and M9 mesh that carries the block's supply pins
# M6 runs along the rails, so a strap that covers a rail of the other net cuts that rail off from every M7 strap
# it crosses. Each M6 strap is therefore centred on a rail of its own net (ground rails at even multiples of the
# row height), and 0.288 um is the widest strap that keeps 0.072 um from the next rail's via stack.
set rail_pitch $tech(row_height)
set m6_offset [expr {$design(m6_offset_rows) * $rail_pitch}]
set m6_spacing [expr {3 * $rail_pitch - 0.288}]
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9} -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing $m6_spacing -pitch [expr {40 * $rail_pitch}] -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $design(strap_width) -spacing $design(strap_spacing) -pitch $design(strap_pitch) \
  -offset $design(strap_offset)
# At a 21.6 um mesh pitch and 0.12 um M5 macro straps, the static drop reached 4.97% at the hot-state register
# files (3 mW each), against the specification's 3%. The mesh is twice as dense and the M5 macro straps wider; macro
# straps at twice the density pushed global-route overflow from 59 to 119 and broke the slack correlation.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.2 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.2 -pitch 10.8 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M7 M8}

# The deck wants 45 nm between V6 cuts where the LEF allows 34, so every connect through V6 gives its cut pitch.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# The rail under each M6 strap can't stack through it to M7, and pdngen stops (PDN-0179) unless the rail joins the
# strap. That join becomes a via array along the whole rail, which rail_stacks_under_straps replaces after pdngen.
add_pdn_connect -grid core -layers {M2 M6} -cut_pitch 0.078

# pdngen's default cut arrays break the via spacing rules above M6, so these connects give the cut pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: M5 and M6 straps over their M4 supply pins, tied to the core's M7 straps
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $macro_masters} {
    lappend macro_masters $master
  }
}
define_pdn_grid -macro -cells $macro_masters -name macros -voltage_domains CORE \
  -halo "$design(macro_halo) $design(macro_halo) $design(macro_halo) $design(macro_halo)"
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.072 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078

# the report lists the rail stacks under the M6 straps, which the next step lays
pdngen -failed_via_report $flow(out)/reports/pdn_failed_vias.rpt
rail_stacks_under_straps M2 M6 M7
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Rails and macro straps that touch the die edge also become pins; only the M8 and M9 mesh may carry the supplies.
foreach net {VDD VSS} {
  foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set kept {}
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] in {M8 M9}} {
          lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
      set pin [odb::dbBPin_create $bterm]
      foreach box $kept {
        odb::dbBox_create $pin {*}$box
      }
      $pin setPlacementStatus FIRM
    }
  }
}
