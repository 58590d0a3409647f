source flow/setup.tcl
source flow/stage.tcl
source flow/wires.tcl

set held_def $::env(FLOW_HELD_DEF)
set bottom [expr {[info exists ::env(FLOW_BOTTOM_LAYER)] ? $::env(FLOW_BOTTOM_LAYER) : "M2"}]
set top [expr {[info exists ::env(FLOW_TOP_LAYER)] ? $::env(FLOW_TOP_LAYER) : "M4"}]
set out_def [expr {[info exists ::env(FLOW_HELD_OUT)] ? $::env(FLOW_HELD_OUT) : "$build/held_route.def"}]
set drc_report [file rootname $out_def]_drc.rpt
set congestion_report [file rootname $out_def]_congestion.rpt
set summary_file [file rootname $out_def].txt

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master $memory_masters {
  read_lef $platform/lef/$master.lef
}
read_def $held_def

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set started [clock milliseconds]

# changed nets, spelled as in the DEF
set changed {}
set list [open $::env(FLOW_CHANGED_NETS)]
while {[gets $list line] >= 0} {
  set name [string trim $line]
  if {$name eq "" || [string index $name 0] eq "#"} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "held route: changed net $name is not in $held_def"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "held route: changed net $name is a special or supply net"
  }
  dict set changed $name $net
}
close $list
if {![dict size $changed]} {
  error "held route: $::env(FLOW_CHANGED_NETS) names no net"
}

# every other net becomes special, each shape of its wire a special box of the same layer or via
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held {}
set held_boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  set count 0
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [shape_via $shape]
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr count
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  dict set held [$net getName] $count
  incr held_boxes $count
}
set converted [expr {([clock milliseconds] - $started) / 1000.0}]
puts [format "held route: %d nets held with %d special boxes in %.1f s" [dict size $held] $held_boxes $converted]

# Changed nets are routed from their pins, whatever wire the patch left on them. Old wire above the
# top layer would leave the upper masks changed, so the patch must strip it or the range must reach it.
set highest [[$tech findLayer $top] getRoutingLevel]
set cleared 0
foreach {name net} $changed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set layer [[shape_via $shape] getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] > $highest} {
      error "held route: changed net $name has wire on [$layer getName], above $top"
    }
  }
  odb::dbWire_destroy $wire
  incr cleared
}
puts "held route: [dict size $changed] changed nets, $cleared of them with old wire taken off"

# clock nets among the changed ones keep to the same layers as the rest
set_routing_layers -signal $bottom-$top -clock $bottom-$top
file delete -force $congestion_report $drc_report
global_route -congestion_report_file $congestion_report -verbose
set routed_global [expr {([clock milliseconds] - $started) / 1000.0}]

detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $drc_report -verbose 1
set routed_detail [expr {([clock milliseconds] - $started) / 1000.0}]

# what the router did not do as asked stops the run
set faults {}
set markers [count_markers $drc_report]
if {$markers} {
  lappend faults "$markers rule markers in $drc_report"
}
set layers {}
foreach {name net} $changed {
  foreach fault [net_opens $net] {
    lappend faults "$name: $fault"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [shape_via $shape]
      set level [[$via getTopLayer] getRoutingLevel]
      set key [$via getName]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
      set key [[$shape getTechLayer] getName]
    }
    dict incr layers $key
    if {$level > $highest} {
      lappend faults "$name: wire on $key, above $top"
    }
  }
}

# held nets keep as many boxes as they went in with; the splice compares the shapes themselves
set moved 0
foreach {name count} $held {
  set net [$block findNet $name]
  set now 0
  foreach swire [$net getSWires] {
    incr now [llength [$swire getWires]]
  }
  if {$now != $count || [$net getWire] ne "NULL"} {
    incr moved
  }
}
if {$moved} {
  lappend faults "$moved held nets lost or gained wire"
}

set summary [open $summary_file w]
puts $summary "changed nets: [dict size $changed]"
puts $summary "held nets: [dict size $held] ($held_boxes boxes)"
puts $summary "layers: $bottom to $top"
puts $summary "router markers left: $markers"
puts $summary [format "seconds: %.1f conversion, %.1f global route, %.1f detailed route" \
  $converted [expr {$routed_global - $converted}] [expr {$routed_detail - $routed_global}]]
foreach key [lsort [dict keys $layers]] {
  puts $summary "shapes $key: [dict get $layers $key]"
}
foreach fault $faults {
  puts $summary "fault: $fault"
}
close $summary

write_def $out_def

if {[llength $faults]} {
  foreach fault $faults {
    puts "held route: $fault"
  }
  error "held route: [llength $faults] faults, see $summary_file"
}
puts "held route: [dict size $changed] nets routed clean on $bottom to $top"
