# Bumps stand on a 50 um grid centred on the outline, VDD and VSS alternating along both rows and
# columns. Each lands on a 16 um square over M9, which only the M9 straps of its own rail cross.
set bump_pitch 50.0
set bump_pad 16.0
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# of the two ways to centre a grid (a bump or a gap on the centre line) take the one with more bumps inside
proc bump_lines {length} {
  set best {}
  foreach shift {0.0 0.5} {
    set lines {}
    set count [expr {int($length / $::bump_pitch) + 2}]
    for {set k -$count} {$k <= $count} {incr k} {
      set at [expr {$length / 2 + ($k + $shift) * $::bump_pitch}]
      if {$at - $::bump_pad / 2 >= 0 && $at + $::bump_pad / 2 <= $length} {
        lappend lines $at
      }
    }
    if {[llength $lines] > [llength $best]} {
      set best $lines
    }
  }
  return $best
}
set bump_columns [bump_lines $die_width]
set bump_rows [bump_lines $die_height]

# {x y rail} of each bump. VSS takes the south-west one: a drop analysis of run8's placement read
# 1.77% on VSS this way and 1.92% on VDD the other way, both at the filter memories in the north-west.
# FLOW_SOUTH_WEST_RAIL gives that bump to the other rail, for an outline that wants it.
set south_west_rail [expr {[info exists ::env(FLOW_SOUTH_WEST_RAIL)] ? $::env(FLOW_SOUTH_WEST_RAIL) : "VSS"}]
if {$south_west_rail ni {VDD VSS}} {
  error "bumps: FLOW_SOUTH_WEST_RAIL is $south_west_rail, not VDD or VSS"
}
set other_rail [expr {$south_west_rail eq "VSS" ? "VDD" : "VSS"}]
set bumps {}
for {set column 0} {$column < [llength $bump_columns]} {incr column} {
  for {set row 0} {$row < [llength $bump_rows]} {incr row} {
    set bump_rail [expr {($column + $row) % 2 ? $other_rail : $south_west_rail}]
    lappend bumps [list [lindex $bump_columns $column] [lindex $bump_rows $row] $bump_rail]
  }
}
