# The west and east pins keep release 1.0's layer and height, so that the chip's routes and ring
# links meet them unchanged, and only the east edge moves. The table is generated from that
# layout's final DEF by scripts/edge_pins.py.
set edge_pin_table flow/compact_edge_pins.txt
set pin_margin 2.0
set south_pins {tck trst_n tms tdi tdo core_rst_n core_clk}
set edge_pins 0
set table_file [open $edge_pin_table]
foreach line [split [read $table_file] "\n"] {
  if {[string index $line 0] eq "#" || [string trim $line] eq ""} {
    continue
  }
  lassign $line side y name layer width height
  set x [expr {$side eq "west" ? $core_left + $width / 2 : $core_right - $width / 2}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr edge_pins
}
close $table_file
puts "pins: $edge_pins west and east pins at release 1.0's heights"

proc memory_boxes {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    }
  }
  return $boxes
}

# no memory touches an edge within the pin margin of a pin on it
foreach line [split [string trim [exec grep -v "^#" $edge_pin_table]] "\n"] {
  lassign $line side y name
  foreach box [memory_boxes] {
    lassign $box x1 y1 x2 y2
    set touches [expr {$side eq "west" ? $x1 <= $core_left + 0.01 : $x2 >= $core_right - 0.01}]
    if {$touches && $y > $y1 - $pin_margin && $y < $y2 + $pin_margin} {
      error "pins: a memory at $x1 $y1 stands in front of $name"
    }
  }
}

# The south pins stand in C2's channel, beside the TAP, which placement puts there. In the gap of
# the south row their nets crossed O0 on M6, the one free horizontal layer over it, along the die's
# edge to reach the TAP, and global routing overflowed there (compact1).
set south_low $channel_start
set south_high [expr {$channel_start + $channel}]
foreach box [memory_boxes] {
  lassign $box x1 y1 x2 y2
  if {$y1 <= $core_bottom + 0.01 && $x2 > $south_low && $x1 < $south_high} {
    error "pins: a memory stands in the channel of the south pins"
  }
}
set strap_offset 1.5
set strap_step 2.7
set strap_clearance 0.35
set south_exclude {}
for {set x [expr {$core_left + $strap_offset}]} {$x < $core_right} {set x [expr {$x + $strap_step}]} {
  if {$x > $south_low && $x < $south_high} {
    lappend south_exclude -exclude bottom:[expr {$x - $strap_clearance}]-[expr {$x + 0.12 + $strap_clearance}]
  }
}
set_io_pin_constraint -pin_names [get_ports $south_pins] -group -order \
  -region bottom:[expr {$south_low + $pin_margin}]-[expr {$south_high - $pin_margin}]
place_pins -hor_layers M4 -ver_layers M5 {*}$south_exclude
