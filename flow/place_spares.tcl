source flow/setup.tcl
source flow/checks.tcl

read_db $build/3_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# group contents; the wider mix stands in every other group
set group_cells {flop SDFHx1 inverter INVx1 nand NAND2x1 nor NOR2x1 tie_high TIEHIx1 tie_low TIELOx1}
set wide_cells {
  aoi AOI21x1 xor XOR2x1 buffer BUFx2
  oai OAI21x1 xnor XNOR2x1 buffer_strong BUFx4
  mux AO22x1 delay HB1xp67 inverter_strong INVx3
}
set flavour L
set pitch_limit [expr {[info exists ::env(FLOW_SPARE_PITCH)] ? double($::env(FLOW_SPARE_PITCH)) : 25.0}]

# The wide groups stand where (row + column) is even, or in the even columns, or everywhere, and then
# where a register is still farther than the reach limit from a type of the wide mix (0 turns that off).
set pattern [expr {[info exists ::env(FLOW_SPARE_PATTERN)] ? $::env(FLOW_SPARE_PATTERN) : "checkerboard"}]
if {$pattern ni {checkerboard columns full}} {
  error "spares: FLOW_SPARE_PATTERN is $pattern, not checkerboard, columns or full"
}
# with FLOW_SPARE_SERVED = 1 a group stands only where it is the nearest group of some register
set served_only [expr {[info exists ::env(FLOW_SPARE_SERVED)] && $::env(FLOW_SPARE_SERVED) eq "1"}]
set reach_limit [expr {[info exists ::env(FLOW_SPARE_REACH)] ? $::env(FLOW_SPARE_REACH) : 25.0}]

# registers as the reach check finds them, by master, before the spare flops join them
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(S?DFF|SDF|ASYNC)\w*_ASAP7} [[$inst getMaster] getName]]} {
    lappend registers [$inst getLocation]
  }
}

# grid over the core, at most the pitch limit in each direction
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil($core_width / ($pitch_limit * $dbu)))}]
set rows [expr {int(ceil($core_height / ($pitch_limit * $dbu)))}]
set step_x [expr {$core_width / $columns}]
set step_y [expr {$core_height / $rows}]
set pitch [format "%.2f by %.2f um" [expr {double($step_x) / $dbu}] [expr {double($step_y) / $dbu}]]
puts "spares: grid of $columns by $rows, pitch $pitch, wide groups by $pattern"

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

# A point over a memory moves 2 um beyond the nearest of its edges that faces standard cells, and is
# dropped where another group already stands within half a pitch of that spot.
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
    if {$crowded} {
      continue
    }
    if {$pattern eq "checkerboard"} {
      set wide [expr {($row + $column) % 2 == 0}]
    } elseif {$pattern eq "columns"} {
      set wide [expr {$column % 2 == 0}]
    } else {
      set wide 1
    }
    lappend targets [list r${row}c${column} $x $y $wide]
  }
}

if {$served_only} {
  set serving {}
  foreach point $registers {
    lassign $point register_x register_y
    set best ""
    foreach target $targets {
      lassign $target group x y
      set distance [expr {hypot($x - $register_x, $y - $register_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $group]
      }
    }
    dict incr serving [lindex $best 1]
  }
  set kept {}
  foreach target $targets {
    if {[dict exists $serving [lindex $target 0]]} {
      lappend kept $target
    } else {
      puts "spares: group [lindex $target 0] is no register's nearest and is left out"
    }
  }
  set targets $kept
}

# rows are cut by the memories, so a level of the core holds one or more row segments
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_list [lsort -integer -index 0 $row_list]
set row_height [expr {[lindex $row_list 0 1] - [lindex $row_list 0 0]}]
set row_base [lindex $row_list 0 0]
set levels [expr {([lindex $row_list end 0] - $row_base) / $row_height + 1}]
set segments {}
foreach row $row_list {
  dict lappend segments [expr {([lindex $row 0] - $row_base) / $row_height}] $row
}

proc mark {row_index x0 x1} {
  global taken
  dict lappend taken $row_index [list $x0 $x1]
}

# placed cells, taps and memories hold their sites; there is no routing yet
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set first [expr {max(0, ([$box yMin] - $row_base) / $row_height)}]
  set last [expr {min($levels - 1, ([$box yMax] - 1 - $row_base) / $row_height)}]
  for {set index $first} {$index <= $last} {incr index} {
    mark $index [$box xMin] [$box xMax]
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

# each spare takes the free sites nearest its group's point, within 15 um
set site_reach [expr {int(15 * $dbu)}]
set spares {}

proc place_group {group x y cells} {
  global db block flavour site_reach row_base row_height levels spares
  set placed {}
  foreach {role type} $cells {
    set master [$db findMaster ${type}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      error "spares: no master ${type}_ASAP7_75t_$flavour"
    }
    set width [$master getWidth]
    set choice ""
    set centre [expr {($y - $row_base) / $row_height}]
    for {set offset 0} {$offset * $row_height <= $site_reach} {incr offset} {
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
      error "spares: no free site for $type within 15 um of group $group"
    }
    lassign $choice cost index place row
    set inst [odb::dbInst_create $block $master spare_${group}_$role]
    $inst setOrient [lindex $row 4]
    $inst setLocation $place [lindex $row 0]
    $inst setPlacementStatus FIRM
    mark $index $place [expr {$place + $width}]
    lappend spares [list $inst $group $role]
    lappend placed $inst
  }
  return $placed
}

# distance from each register to the nearest spare of each wide type, in um, as the reach check takes it
proc take_reach {insts} {
  global registers nearest dbu
  foreach inst $insts {
    set type [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set index 0
    foreach point $registers {
      set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) / $dbu}]
      if {$distance < $nearest($type,$index)} {
        set nearest($type,$index) $distance
      }
      incr index
    }
  }
}

set wide_types {}
foreach {role type} $wide_cells {
  lappend wide_types ${type}_ASAP7_75t_$flavour
}
foreach type $wide_types {
  for {set index 0} {$index < [llength $registers]} {incr index} {
    set nearest($type,$index) 1e9
  }
}
set wide_groups {}
foreach target $targets {
  lassign $target group x y wide
  place_group $group $x $y $group_cells
  if {$wide} {
    take_reach [place_group $group $x $y $wide_cells]
    lappend wide_groups $group
  }
}
set patterned [llength $wide_groups]

# the worst register and type, then the half group nearest that register takes the wide mix
proc worst_reach {} {
  global nearest registers wide_types
  set worst {0 {} {}}
  foreach type $wide_types {
    for {set index 0} {$index < [llength $registers]} {incr index} {
      if {$nearest($type,$index) > [lindex $worst 0]} {
        set worst [list $nearest($type,$index) $type [lindex $registers $index]]
      }
    }
  }
  return $worst
}

set worst [worst_reach]
while {$reach_limit > 0 && [lindex $worst 0] > $reach_limit} {
  lassign [lindex $worst 2] register_x register_y
  set choice ""
  foreach target $targets {
    lassign $target group x y
    if {$group in $wide_groups} {
      continue
    }
    set distance [expr {hypot($x - $register_x, $y - $register_y)}]
    if {$choice eq "" || $distance < [lindex $choice 0]} {
      set choice [list $distance $group $x $y]
    }
  }
  if {$choice eq ""} {
    error "spares: every group is wide and a register is [format %.1f [lindex $worst 0]] um from a [lindex $worst 1]"
  }
  lassign $choice distance group x y
  take_reach [place_group $group $x $y $wide_cells]
  lappend wide_groups $group
  set worst [worst_reach]
}
puts [format "spares: %d groups, %d wide (%d by %s), %d cells, worst register %.1f um from its nearest %s" \
  [llength $targets] [llength $wide_groups] $patterned $pattern [llength $spares] {*}[lrange $worst 0 1]]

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

# Repair after the tree sizes, removes or rebuilds cells that it did not place itself, and a spare
# has open outputs, so the spares and their tie nets are marked dont_touch. The database then refuses
# every new connection to them, and a metal-only change must lift the mark before it rewires a spare.
foreach entry $spares {
  [lindex $entry 0] setDoNotTouch 1
}
foreach net [dict values $tie_nets] {
  $net setDoNotTouch 1
}

check_placement
check_supplies

set listing [open $build/spare_cells.txt w]
puts $listing [format "%-28s %-22s %-8s %9s %9s" instance master group x_um y_um]
foreach entry $spares {
  lassign $entry inst group role
  lassign [$inst getLocation] x y
  puts $listing [format "%-28s %-22s %-8s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] $group \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $listing

# logic cells of the placement, without taps and memories, against which the spares are counted
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr logic
  }
}
set placed_logic [expr {$logic - [llength $spares]}]

set spare_area 0
foreach entry $spares {
  set master [[lindex $entry 0] getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set summary [open $build/spares_summary.txt w]
puts $summary "grid: $columns by $rows, pitch $pitch"
puts $summary "pattern: $pattern"
puts $summary "groups: [llength $targets], [llength $wide_groups] with the wide mix, $patterned of them by the pattern"
puts $summary "spare cells: [llength $spares]"
puts $summary [format "share: %.2f%% of %d placed logic cells" [expr {100.0 * [llength $spares] / $placed_logic}] $placed_logic]
puts $summary [format "spare area: %.1f um2" $spare_area]
puts $summary "tie nets: [dict size $tie_nets]"
puts $summary [format "worst register to a wide type: %.1f um (%s), limit %s um" {*}[lrange $worst 0 1] $reach_limit]
close $summary

write_db $build/3_spares.odb
write_def $build/3_spares.def
write_verilog $build/3_spares.v
