source flow/setup.tcl
source flow/checks.tcl
source flow/stage.tcl

# the placement, or a later copy of it such as the one with spares (3_spares)
set placed [expr {[info exists ::env(FLOW_PLACED)] ? $::env(FLOW_PLACED) : "3_place"}]
read_db $build/$placed.odb
source flow/corners.tcl
source flow/rc.tcl
read_sdc $sdc_dir/func.sdc
set_routing_layers -signal M2-M7 -clock M4-M7

# Ports must stand clear of the supply straps on their layer. The pins are placed before the grid, and a
# pin on a strap is a short that routing can't mend, so the run stops here rather than at extraction.
set block [ord::get_db_block]
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend straps [list $net [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set blocked {}
foreach terminal [$block getBTerms] {
  foreach pin [$terminal getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set gap [$layer getSpacing]
      foreach strap $straps {
        lassign $strap net name x1 y1 x2 y2
        if {$name eq [$layer getName] && [$box xMin] < $x2 + $gap && $x1 < [$box xMax] + $gap \
              && [$box yMin] < $y2 + $gap && $y1 < [$box yMax] + $gap} {
          lappend blocked "[$terminal getName] on $net ($name)"
        }
      }
    }
  }
}
if {[llength $blocked]} {
  error "ports on supply straps: [join [lsort -unique $blocked] {, }]"
}

# root cluster at the centre of the core_clk registers; revision 3 has four front gates in place of one
if {[$block findInst u_clock_ctrl.u_front_gate.g_cell.u_icg] ne "NULL"} {
  set root_cells {
    u_clock_ctrl.u_core_mux.u_mux         0.0   0.0
    u_clock_ctrl.u_core_mux.u_select_inv -1.0   0.0
    u_clock_ctrl.u_front_gate.g_cell.u_icg -3.0  0.27
    u_clock_ctrl.front_open$_DFF_P_       -6.0  0.27
    u_clock_ctrl.u_back_gate.g_cell.u_icg  3.0  0.27
    u_clock_ctrl.back_open$_DFF_P_         6.0  0.27
    u_clock_ctrl.u_bist_gate.g_cell.u_icg  3.0 -0.27
    u_clock_ctrl.bist_open$_DFF_P_         6.0 -0.27
  }
} else {
  set root_cells {
    u_clock_ctrl.u_core_mux.u_mux             0.0   0.0
    u_clock_ctrl.u_core_mux.u_select_inv     -1.0   0.0
    u_clock_ctrl.u_filter_gate.g_cell.u_icg    -3.0   0.27
    u_clock_ctrl.filter_open$_DFF_P_           -6.0   0.27
    u_clock_ctrl.u_transform_gate.g_cell.u_icg -3.0  -0.27
    u_clock_ctrl.transform_open$_DFF_P_        -6.0  -0.27
    u_clock_ctrl.u_rotator_gate.g_cell.u_icg   -3.0   0.81
    u_clock_ctrl.rotator_open$_DFF_P_          -6.0   0.81
    u_clock_ctrl.u_transpose_gate.g_cell.u_icg -3.0  -0.81
    u_clock_ctrl.transpose_open$_DFF_P_        -6.0  -0.81
    u_clock_ctrl.u_back_gate.g_cell.u_icg      3.0   0.27
    u_clock_ctrl.back_open$_DFF_P_             6.0   0.27
    u_clock_ctrl.u_bist_gate.g_cell.u_icg      3.0  -0.27
    u_clock_ctrl.bist_open$_DFF_P_             6.0  -0.27
  }
}
set dbu [$block getDbUnitsPerMicron]
set sum_x 0.0
set sum_y 0.0
set count 0
foreach cell [all_registers -clock core_clk -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr count
}
set mean_x [expr {$sum_x / $count / $dbu}]
set mean_y [expr {$sum_y / $count / $dbu}]
set centre_x $mean_x
set centre_y $mean_y

# The mean can fall on a memory (W reaches down to the middle of the die). The cluster then goes to the
# nearest edge of that memory, clear of it by its own half width or 3 um, or the legalizer scatters it.
set clear_x 8.0
set clear_y 3.0
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}] x1 y1 x2 y2
  if {$centre_x < $x1 - $clear_x || $centre_x > $x2 + $clear_x || $centre_y < $y1 - $clear_y || $centre_y > $y2 + $clear_y} {
    continue
  }
  set moves [list [list [expr {$centre_x - $x1 + $clear_x}] x [expr {$x1 - $clear_x}]] \
                  [list [expr {$x2 + $clear_x - $centre_x}] x [expr {$x2 + $clear_x}]] \
                  [list [expr {$centre_y - $y1 + $clear_y}] y [expr {$y1 - $clear_y}]] \
                  [list [expr {$y2 + $clear_y - $centre_y}] y [expr {$y2 + $clear_y}]]]
  set inside {}
  foreach move $moves {
    lassign $move distance axis value
    set low [lindex $core_box [expr {$axis eq "x" ? 0 : 1}]]
    set high [lindex $core_box [expr {$axis eq "x" ? 2 : 3}]]
    set clear [expr {$axis eq "x" ? $clear_x : $clear_y}]
    if {$value > $low + $clear && $value < $high - $clear} {
      lappend inside $move
    }
  }
  lassign [lindex [lsort -real -index 0 $inside] 0] distance axis value
  set centre_$axis $value
}
foreach {name dx dy} $root_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "root cluster: no instance $name"
  }
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {round(($centre_x + $dx) * $dbu)}] [expr {round(($centre_y + $dy) * $dbu)}]
}
puts [format "root cluster at %.2f %.2f um, the mean of %d core_clk registers at %.2f %.2f um" \
  $centre_x $centre_y $count $mean_x $mean_y]

# a buffer at every data input that meets logic directly, as placement leaves out those that reach a kept cell
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set terminal [sta::sta_to_db_port $port]
  set loads [[$terminal getNet] getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set pin [$terminal getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  # a bus bit's brackets in an instance name read as an index in the parasitics, so they become underscores
  set base [string map {[ _ ] _} $name]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $name -location [list $x $y] \
    -buffer_name ${base}_port -net_name ${base}_buffered
  puts "port buffer on $name"
}
# timing repair would otherwise take a port buffer out again as a move (ring_rst_n in run6)
foreach port [all_inputs -no_clocks] {
  set net [[sta::sta_to_db_port $port] getNet]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}
detailed_placement

# tree
estimate_parasitics -placement
# the slew that the leaves aim at, in ps (FLOW_CLOCK_SLEW); the libraries' pace gives 32.6 ps
set tree_options {}
if {[info exists ::env(FLOW_CLOCK_SLEW)]} {
  lappend tree_options -max_slew $::env(FLOW_CLOCK_SLEW)
}
clock_tree_synthesis {*}$tree_options

# port delays now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
estimate_parasitics -placement
report_stage_timing $build/cts_before_repair.txt

# setup at SS, hold at SS and FF
set hold_margin 5
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

check_memories
check_supplies
check_constrained

estimate_parasitics -placement
report_stage_timing $build/cts_func_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/cts_checks.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $build/cts_checks.txt

write_db $build/4_1_cts.odb
