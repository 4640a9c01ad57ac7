set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc macro_inst {path} {
  set inst [[ord::get_db_block] findInst $path]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "floorplan: no macro at $path"
  }
  return $inst
}

# outline from the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $tech(site)]
  if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_area [expr {($cell_area + $macro_area) / $design(utilization)}]
# place_macro puts a macro's pins on the M4 tracks, 0.048 um apart with a 0.024 um offset. The north row is flush only
# when the height is an odd number of 1.08 um steps, four rows each.
set height_step [expr {4 * $row_height}]
set steps [expr {2 * round((sqrt($core_area / $design(aspect)) / $height_step - 1) / 2) + 1}]
set die_height [expr {$steps * $height_step}]
set die_width [expr {ceil($core_area / $die_height / $site_width) * $site_width}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.1f um2 for %.0f%% utilization, outline %.3f x %.3f um" \
  $cell_area $macro_area $core_area [expr {100 * $design(utilization)}] $die_width $die_height]

# frozen outline
# After RTL freeze the outline no longer follows the netlist; the figure above is printed for comparison only.
if {[info exists design(outline)]} {
  lassign $design(outline) die_width die_height
  puts [format "floorplan: frozen outline %.3f x %.3f um" $die_width $die_height]
}

set handle [open $flow(out)/reports/floorplan.tsv w]
puts $handle "cell_area\t$cell_area\nmacro_area\t$macro_area\ncore_area\t$core_area\nwidth\t$die_width\nheight\t$die_height"
close $handle

initialize_floorplan -site $tech(site) -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height"
source $tech(tracks)

# north row, walking west from the northeast corner
# Each macro is flipped so that its clock pin is at its south end. MX keeps the pins on the west edge and
# R180 puts them on the east edge, so an R180 macro and the MX macro east of it share one pin channel.
set north_row {
  u_context_pipe/u_static_ram_2/u_macro MX 0
  u_context_pipe/u_static_ram_1/u_macro R180 channel
  u_context_pipe/u_static_ram_0/u_macro MX 0
  u_context_pipe/u_hot_ram_1/u_macro R180 channel
  u_context_pipe/u_hot_ram_0/u_macro MX 0
}
set east $die_width
set north_row_bottom $die_height
foreach {path orientation gap} $north_row {
  set master [[macro_inst $path] getMaster]
  if {$gap eq "channel"} {
    set east [expr {$east - $design(pin_channel)}]
  }
  set x [expr {$east - [microns [$master getWidth]]}]
  set y [expr {$die_height - [microns [$master getHeight]]}]
  place_macro -macro_name $path -location "$x $y" -orientation $orientation
  set east $x
  set north_row_bottom [expr {min($north_row_bottom, $y)}]
}

# tags and parked doorbells, north edge west, pins facing one channel
# They stand off the west edge so that the ahb pins above the bitmap keep the edge free.
set parked [macro_inst u_miss_handler/u_parked_ram/u_macro]
set tags [macro_inst u_context_tags/u_tag_ram/u_macro]
set parked_width [microns [[$parked getMaster] getWidth]]
set west_offset $design(north_west_offset)
place_macro -macro_name u_miss_handler/u_parked_ram/u_macro -orientation R180 \
  -location "$west_offset [expr {$die_height - [microns [[$parked getMaster] getHeight]]}]"
place_macro -macro_name u_context_tags/u_tag_ram/u_macro -orientation MX \
  -location "[expr {$west_offset + $parked_width + $design(pin_channel)}] [expr {$die_height - [microns [[$tags getMaster] getHeight]]}]"

# ready bitmap, west edge middle, pins facing the logic
set bitmap [macro_inst u_ready_bitmap/u_bitmap_ram/u_macro]
set bitmap_height [microns [[$bitmap getMaster] getHeight]]
set bitmap_bottom [expr {round(($die_height - $bitmap_height) / 2 / $row_height) * $row_height}]
set bitmap_top [expr {$bitmap_bottom + $bitmap_height}]
place_macro -macro_name u_ready_bitmap/u_bitmap_ram/u_macro -location "0 $bitmap_bottom" -orientation R180

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set halo [expr {round($design(macro_halo) * $dbu)}]
    $inst setHalo $halo $halo $halo $halo
  }
}

# taps
# Rows in the pin channels and other slivers beside macros would get no tap, so rows under the minimum width are cut.
tapcell -tapcell_master $tech(tap_cell) -endcap_master $tech(tap_cell) -distance $design(tap_distance) \
  -halo_width_x $design(macro_halo) -halo_width_y $design(macro_halo) -row_min_width $design(row_min_width)

# layers
set_routing_layers -signal $tech(signal_layers) -clock $tech(clock_layers)

# The clock gate wrapper instantiates the RVT gate, which the threshold rule bars: take its LVT twin, which has the same pins.
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_R $name]} {
    set twin [[ord::get_db] findMaster [regsub {_R$} $name _L]]
    if {$twin eq "NULL" || ![$inst swapMaster $twin]} {
      error "floorplan: no LVT twin for [$inst getName] ($name)"
    }
  }
}
