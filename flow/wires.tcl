# the via of a wire shape, from the technology or the design's own vias
proc shape_via {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return $via
}

# opens by metal alone: wire boxes that touch on a layer or share a via are one piece, and a pin
# joins the piece whose boxes touch one of its shapes
proc piece_root {parent node} {
  upvar $parent up
  while {$up($node) != $node} {
    set up($node) $up($up($node))
    set node $up($node)
  }
  return $node
}

proc boxes_touch {a b} {
  lassign $a layer_a x0 y0 x1 y1
  lassign $b layer_b u0 v0 u1 v1
  return [expr {$layer_a eq $layer_b && $x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1}]
}

proc placed_box {inst layer box} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x y
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  switch [$inst getOrient] {
    R0 {}
    MX {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    MY {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    R180 {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    default {
      error "[$inst getName] is turned [$inst getOrient], which the open check does not take"
    }
  }
  return [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
}

proc net_opens {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin_boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} {
          lappend pin_boxes [placed_box $inst [[$box getTechLayer] getName] $box]
        }
      }
    }
    lappend pins $name $pin_boxes
  }
  foreach bterm [$net getBTerms] {
    set pin_boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [$bterm getName] $pin_boxes
  }
  # a net of one pin needs no wire
  if {[dict size $pins] < 2} {
    return {}
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set boxes {}
  set group {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list "no wire"]
  }
  $shapes begin $wire
  set piece 0
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [shape_via $shape]
      set box [$via getBBox]
      set dx [expr {[$shape xMin] - [$box xMin]}]
      set dy [expr {[$shape yMin] - [$box yMin]}]
      foreach part [$via getBoxes] {
        lappend boxes [list [[$part getTechLayer] getName] [expr {[$part xMin] + $dx}] [expr {[$part yMin] + $dy}] \
                         [expr {[$part xMax] + $dx}] [expr {[$part yMax] + $dy}]]
        lappend group $piece
      }
    } else {
      lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      lappend group $piece
    }
    incr piece
  }
  set count [llength $boxes]
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[lindex $group $i] == [lindex $group $j] || [boxes_touch [lindex $boxes $i] [lindex $boxes $j]]} {
        set parent([piece_root parent $j]) [piece_root parent $i]
      }
    }
  }
  set faults {}
  set roots {}
  foreach {name pin_boxes} $pins {
    set root ""
    for {set i 0} {$i < $count && $root eq ""} {incr i} {
      foreach pin_box $pin_boxes {
        if {[boxes_touch $pin_box [lindex $boxes $i]]} {
          set root [piece_root parent $i]
          break
        }
      }
    }
    if {$root eq ""} {
      lappend faults "$name not reached"
    } else {
      dict lappend roots $root $name
    }
  }
  if {[dict size $roots] > 1} {
    lappend faults "[dict size $roots] pieces: [join [dict values $roots] { | }]"
  }
  return $faults
}
