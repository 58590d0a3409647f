# setup and hold at each corner, and the area, for the run record
proc report_stage_timing {file} {
  set out [open $file w]
  puts $out [format "%-6s %10s %12s %6s %10s %12s %6s" corner "setup wns" "setup tns" ends "hold wns" "hold tns" ends]
  foreach corner {SS FF} {
    set row [list $corner]
    foreach side {max min} {
      set ends [llength [find_timing_paths -path_delay $side -scene $corner -slack_max 0 \
                           -group_path_count 100000 -endpoint_path_count 1]]
      lappend row [worst_slack -$side -scene $corner] [total_negative_slack -$side -scene $corner] $ends
    }
    puts $out [format "%-6s %10.1f %12.1f %6d %10.1f %12.1f %6d" {*}$row]
  }
  with_output_to_variable area {report_design_area}
  puts $out [string trim $area]
  close $out
  set text [open $file]
  puts [read $text]
  close $text
}

# markers in a rule or congestion report of the router, one "violation type" line each; a clean run may
# write no report at all
proc count_markers {file} {
  set count 0
  if {![file exists $file]} {
    return 0
  }
  set text [open $file]
  while {[gets $text line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $text
  return $count
}

# worst setup slack at a cell's outputs, in ps; 1e9 where no path is timed
proc output_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
