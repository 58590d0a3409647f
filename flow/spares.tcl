source flow/setup.tcl
source flow/stage.tcl

read_db $::env(FLOW_START)/6_final.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# group contents, doc/plan.rst (Spare cells); neighbouring groups take different thirds of the mix
set group_cells {flop SDFHx1 inverter INVx1 nand NAND2x1 nor NOR2x1 tie_high TIEHIx1 tie_low TIELOx1}
set rotating_cells {
  {aoi AOI21x1 xor XOR2x1 buffer BUFx2}
  {oai OAI21x1 xnor XNOR2x1 buffer_strong BUFx4}
  {mux AO22x1 delay HB1xp67 inverter_strong INVx3}
}
set flavour L
set pitch_limit 25.0

set fill_masters {}
foreach fill_flavour {L SL} {
  foreach size {10 6 4 2 1} {
    lappend fill_masters DECAPx${size}_ASAP7_75t_$fill_flavour
  }
  lappend fill_masters FILLER_ASAP7_75t_$fill_flavour FILLERxp5_ASAP7_75t_$fill_flavour
}

# grid over the core, at most the pitch limit in each direction
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil($core_width / ($pitch_limit * $dbu)))}]
set rows [expr {int(ceil($core_height / ($pitch_limit * $dbu)))}]
set step_x [expr {$core_width / $columns}]
set step_y [expr {$core_height / $rows}]
puts "spares: grid of $columns by $rows, pitch [format %.2f [expr {double($step_x) / $dbu}]] by [format %.2f [expr {double($step_y) / $dbu}]] um"

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}

proc inside_macro {x y margin} {
  global macros
  foreach box $macros {
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      return $box
    }
  }
  return ""
}

# A point over a memory moves to the nearest of its edges that faces standard cells; it is dropped where
# another group already stands within half a pitch of that spot.
set margin [expr {2 * $dbu}]
set targets {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + int(($column + 0.5) * $step_x)}]
    set y [expr {[$core yMin] + int(($row + 0.5) * $step_y)}]
    set box [inside_macro $x $y $margin]
    if {$box ne ""} {
      set choices {}
      foreach {edge_x edge_y} [list [expr {[$box xMin] - $margin}] $y [expr {[$box xMax] + $margin}] $y \
                                    $x [expr {[$box yMin] - $margin}] $x [expr {[$box yMax] + $margin}]] {
        if {$edge_x > [$core xMin] && $edge_x < [$core xMax] && $edge_y > [$core yMin] && $edge_y < [$core yMax] \
            && [inside_macro $edge_x $edge_y $margin] eq ""} {
          lappend choices [list [expr {abs($edge_x - $x) + abs($edge_y - $y)}] $edge_x $edge_y]
        }
      }
      if {![llength $choices]} {
        continue
      }
      lassign [lindex [lsort -real -index 0 $choices] 0] moved x y
    }
    set crowded 0
    foreach target $targets {
      lassign $target name other_x other_y
      if {hypot($other_x - $x, $other_y - $y) < 0.5 * $pitch_limit * $dbu} {
        set crowded 1
      }
    }
    if {!$crowded} {
      lappend targets [list r${row}c${column} $x $y [expr {($row + $column) % [llength $rotating_cells]}]]
    }
  }
}
puts "spares: [llength $targets] groups"

# fill gives way to the spares; what they don't cover is put back as it was
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}

# Each spare goes to the free sites nearest its group's point where no other net is wired on M1, V1 or M2,
# because those wires are held when the spares are joined later, and a pin under them has no access.
set halo [expr {int(0.1 * $dbu)}]
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_list [lsort -integer -index 0 $row_list]
set row_height [expr {[lindex $row_list 0 1] - [lindex $row_list 0 0]}]
set row_base [lindex $row_list 0 0]
set levels [expr {([lindex $row_list end 0] - $row_base) / $row_height + 1}]

# rows are cut by the memories, so a level of the core holds one or more row segments
set segments {}
foreach row $row_list {
  dict lappend segments [expr {([lindex $row 0] - $row_base) / $row_height}] $row
}

proc mark {row_index x0 x1} {
  global taken
  dict lappend taken $row_index [list $x0 $x1]
}

proc mark_box {y0 y1 x0 x1} {
  global row_base row_height levels
  set first [expr {max(0, ($y0 - $row_base) / $row_height)}]
  set last [expr {min($levels - 1, ($y1 - 1 - $row_base) / $row_height)}]
  for {set index $first} {$index <= $last} {incr index} {
    mark $index $x0 $x1
  }
}

set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  mark_box [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [[$via getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer in {M1 M2}} {
      mark_box [$shape yMin] [$shape yMax] [expr {[$shape xMin] - $halo}] [expr {[$shape xMax] + $halo}]
    }
  }
}

# the left edge of the gap of a level nearest x that takes a cell of this width, with its row, or none
proc gap_in_level {index width x} {
  global taken segments
  if {![dict exists $segments $index]} {
    return ""
  }
  set busy [lsort -integer -index 0 [expr {[dict exists $taken $index] ? [dict get $taken $index] : {}}]]
  set best ""
  foreach row [dict get $segments $index] {
    lassign $row y0 y1 left right orient site
    set from $left
    foreach interval [concat $busy [list [list $right $right]]] {
      lassign $interval start end
      if {$end <= $from} {
        continue
      }
      set to [expr {min($start, $right)}]
      set low [expr {$left + int(ceil(double($from - $left) / $site)) * $site}]
      set high [expr {$left + int(floor(double($to - $width - $left) / $site)) * $site}]
      if {$high >= $low} {
        set want [expr {$left + int(round(double($x - $width / 2 - $left) / $site)) * $site}]
        set place [expr {min(max($want, $low), $high)}]
        if {$best eq "" || abs($place + $width / 2 - $x) < abs([lindex $best 0] + $width / 2 - $x)} {
          set best [list $place $row]
        }
      }
      set from [expr {max($from, $end)}]
      if {$from >= $right} {
        break
      }
    }
  }
  return $best
}

set reach [expr {int(15 * $dbu)}]
set spares {}
foreach target $targets {
  lassign $target group x y third
  set cells [concat $group_cells [lindex $rotating_cells $third]]
  foreach {role type} $cells {
    set master [$db findMaster ${type}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      error "spares: no master ${type}_ASAP7_75t_$flavour"
    }
    set width [$master getWidth]
    set choice ""
    set centre [expr {($y - $row_base) / $row_height}]
    for {set offset 0} {$offset * $row_height <= $reach} {incr offset} {
      foreach index [lsort -unique [list [expr {$centre - $offset}] [expr {$centre + $offset}]]] {
        if {$index < 0 || $index >= $levels} {
          continue
        }
        set found [gap_in_level $index $width $x]
        if {$found eq ""} {
          continue
        }
        lassign $found place row
        set row_y [expr {([lindex $row 0] + [lindex $row 1]) / 2}]
        set cost [expr {abs($place + $width / 2 - $x) + abs($row_y - $y)}]
        if {$choice eq "" || $cost < [lindex $choice 0]} {
          set choice [list $cost $index $place $row]
        }
      }
    }
    if {$choice eq ""} {
      error "spares: no clear site for $type within 15 um of group $group"
    }
    lassign $choice cost index place row
    set inst [odb::dbInst_create $block $master spare_${group}_$role]
    $inst setOrient [lindex $row 4]
    $inst setLocation $place [lindex $row 0]
    $inst setPlacementStatus PLACED
    mark $index $place [expr {$place + $width}]
    lappend spares [list $inst $group $role]
  }
}
check_placement

set covered {}
foreach entry $spares {
  lappend covered [[lindex $entry 0] getBBox]
}
set restored 0
foreach entry $fillers {
  lassign $entry name master x y orient
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  set box [$inst getBBox]
  set overlap 0
  foreach other $covered {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      set overlap 1
      break
    }
  }
  if {$overlap} {
    odb::dbInst_destroy $inst
  } else {
    $inst setPlacementStatus PLACED
    incr restored
  }
}
puts "spares: [expr {[llength $fillers] - $restored}] fill cells give way to spares"

# every input of a group on its tie-low cell, the flop's clock, data, scan input and enable too;
# outputs stay open
set tie_nets {}
foreach entry $spares {
  lassign $entry inst group role
  if {$role eq "tie_low"} {
    set net [odb::dbNet_create $block spare_${group}_tied]
    [$inst findITerm L] connect $net
    dict set tie_nets $group $net
  }
}
foreach entry $spares {
  lassign $entry inst group role
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      $iterm connect [dict get $tie_nets $group]
    }
  }
}
global_connect

# filling what the spares left open is the finish stage's
set listing [open $build/spare_cells.txt w]
puts $listing [format "%-28s %-22s %-8s %9s %9s" instance master group x_um y_um]
foreach entry $spares {
  lassign $entry inst group role
  lassign [$inst getLocation] x y
  puts $listing [format "%-28s %-22s %-8s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] $group \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $listing
set listing [open $build/spare_nets.txt w]
foreach net [dict values $tie_nets] {
  puts $listing [$net getName]
}
close $listing

set summary [open $build/spares_summary.txt w]
puts $summary "grid: $columns by $rows, pitch [format %.2f [expr {double($step_x) / $dbu}]] by [format %.2f [expr {double($step_y) / $dbu}]] um"
puts $summary "groups: [llength $targets]"
puts $summary "spare cells: [llength $spares]"
puts $summary "tie nets: [dict size $tie_nets]"
puts $summary "fill cells taken out: [expr {[llength $fillers] - $restored}]"
close $summary

write_def $build/spares_placed.def
