source flow/setup.tcl

read_db $build/3_place.odb
source flow/libraries.tcl
source flow/rc.tcl
read_sdc $sdc_dir/func.sdc
estimate_parasitics -placement

# worst setup slack at the registers and memories of each unit
set units {u_in_stage u_pfb u_fft u_rotator u_corner_turn u_crossbar u_cmac u_packer u_ring u_tap u_mbist u_clock_ctrl}
set report [open $build/unit_slack.txt w]
foreach unit $units {
  set pins [get_pins -hierarchical -quiet "$unit*/D"]
  set pins [concat $pins [get_pins -hierarchical -quiet "$unit*/wd_in*"] [get_pins -hierarchical -quiet "$unit*/addr_in*"]]
  if {[llength $pins] == 0} {
    puts $report [format "%-15s no endpoints" $unit]
    continue
  }
  set worst ""
  foreach path [find_timing_paths -to $pins -path_delay max -group_path_count 1 -sort_by_slack] {
    if {$worst == "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  set path $worst
  set slack [expr {[get_property $path slack] * 1.0}]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $report [format "%-15s %8.1f  %s -> %s" $unit $slack $start $end]
}
close $report
