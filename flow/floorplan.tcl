source flow/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master $memory_masters {
  read_lef $platform/lef/$master.lef
}

source flow/libraries.tcl
source flow/rc.tcl

# netlist, then scan flops ahead of sizing
read_verilog $::env(FLOW_NETLIST)
link_design dassie_corr
read_sdc $sdc_dir/func.sdc

source flow/kept_cells.tcl
source flow/scan_swap.tcl

# cell and memory area of the scan-inserted netlist
set row_height 0.27
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set halo_x 1.08
set halo_y 0.54

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set memory_area [expr {$memory_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline was frozen with the RTL, when sizing the scan-inserted cells, the taps and the
# memories to 54% of the core, at a width of 1.2 times the height, gave 215.136 x 179.280 um.
# Later changes keep it, so utilization moves instead. The compact outline keeps the height and is
# the narrowest width (3,112 sites) that still holds four bump columns, for a 200 um slice pitch.
set outline_name [expr {[info exists ::env(FLOW_OUTLINE)] ? $::env(FLOW_OUTLINE) : "release"}]
if {$outline_name ni {release compact}} {
  error "floorplan: FLOW_OUTLINE is $outline_name, not release or compact"
}
set core_width [expr {$outline_name eq "compact" ? 168.048 : 215.136}]
set core_height 179.280
puts [format "outline %.3f x %.3f um, cells %.1f um2, memories %.1f um2" $core_width $core_height $cell_area $memory_area]
set outline [list 0 0 $core_width $core_height]
# rows, memories, pins, taps and grid
initialize_floorplan -die_area $outline -core_area $outline -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

source flow/macros.tcl
if {$outline_name eq "compact"} {
  source flow/compact_pins.tcl
} else {
  source flow/pins.tcl
}

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

source flow/grid.tcl

# utilization as sign-off counts it: cells, taps and memories over the core
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
puts [format "utilization %.2f%%" [expr {100.0 * $used / ($core_width * $core_height)}]]

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
write_verilog $build/2_floorplan.v
