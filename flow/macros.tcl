# Memories stand in a row along the north and the south edge, west to east. Each pair faces a shared
# pin channel, and the pins (all on the master's west edge) face east or west by the orientation.
set channel 8.1
# The operand buffers face each other across the gap of the south pins, where the fill writes
# both. With the gap west of them the 256-bit write bus crossed the first buffer on M6, the one
# free horizontal layer over it, and global routing overflowed there (run8c).
set south_pin_gap 24.3

# memories back to back keep four sites apart, since their M4 blockages at the
# edge need more spacing than the 0.02 um that snapping to sites leaves
set back_gap 0.216

if {$outline_name eq "compact"} {
  # Only P0 to P4 and two 84 um memories fit along the north edge, and no two 84 um memories may
  # share a column, so C3 stands north, facing P4 across their channel, and W stands east of it with
  # its pins toward the rotator in the north-east. C2 keeps a channel of its own ahead of O0.
  set north_row {
    u_pfb/g_block[0]/u_block/u_macro  east
    u_pfb/g_block[1]/u_block/u_macro  west
    u_pfb/g_block[2]/u_block/u_macro  east
    u_pfb/g_block[3]/u_block/u_macro  west
    u_pfb/g_block[4]/u_block/u_macro  east
    u_corner_turn/u_store3/u_macro    west
    u_rotator/u_weights/u_macro       east
  }
  set south_row {
    u_corner_turn/u_store0/u_macro    east
    u_corner_turn/u_store1/u_macro    west
    u_corner_turn/u_store2/u_macro    east
    channel                           -
    u_corner_turn/u_operand0/u_macro  east
    gap                               -
    u_corner_turn/u_operand1/u_macro  west
  }
} else {
  set north_row {
    u_pfb/g_block[0]/u_block/u_macro  east
    u_pfb/g_block[1]/u_block/u_macro  west
    u_pfb/g_block[2]/u_block/u_macro  east
    u_pfb/g_block[3]/u_block/u_macro  west
    u_pfb/g_block[4]/u_block/u_macro  east
    u_rotator/u_weights/u_macro       west
  }
  set south_row {
    u_corner_turn/u_store0/u_macro    east
    u_corner_turn/u_store1/u_macro    west
    u_corner_turn/u_store2/u_macro    east
    u_corner_turn/u_store3/u_macro    west
    u_corner_turn/u_operand0/u_macro  east
    gap                               -
    u_corner_turn/u_operand1/u_macro  west
  }
}

# north row flipped so that the clock pin, at the master's top, faces the logic
# pins meet the M4 tracks (0.048 pitch) with the memory at a multiple of the pitch, or half a pitch
# past one when it is flipped, so the north row may stand up to one pitch below the core's top
set m4_pitch 0.048
set flipped_offset 0.024
set orientations {
  north,west MX
  north,east R180
  south,west R0
  south,east MY
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}

# the netlist may use / or . between levels, and the database escapes brackets
proc find_memory {path} {
  set pattern [string map {/ ? [ \\[ ] \\]} $path]
  set found {}
  foreach inst $::memories {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "memory $path matches [llength $found] instances"
  }
  return [lindex $found 0]
}

set placed {}
foreach {row layout} [list north $north_row south $south_row] {
  set x $core_left
  set previous ""
  foreach {path facing} $layout {
    if {$path eq "channel"} {
      set channel_start $x
      set x [expr {$x + $channel}]
      set previous ""
      continue
    }
    if {$path eq "gap"} {
      set gap_start $x
      set x [expr {$x + $south_pin_gap}]
      set previous ""
      continue
    }
    if {$previous eq "east" && $facing eq "west"} {
      set x [expr {$x + $channel}]
    }
    if {$previous eq "west" && $facing eq "east"} {
      set x [expr {$x + $back_gap}]
    }
    set x [expr {ceil(($x - $core_left) / $site_width - 1e-6) * $site_width + $core_left}]
    set inst [find_memory $path]
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {$row eq "north"} {
      set y [expr {floor(($core_top - $height - $flipped_offset) / $m4_pitch + 1e-6) * $m4_pitch + $flipped_offset}]
    } else {
      set y $core_bottom
    }
    place_inst -name [$inst getName] -location [list $x $y] \
      -orientation [dict get $orientations $row,$facing] -status FIRM
    lappend placed [$inst getName]
    set x [expr {$x + $width}]
    set previous $facing
  }
}

foreach inst $memories {
  if {[$inst getName] ni $placed} {
    error "memory [$inst getName] has no place in the floorplan"
  }
}
