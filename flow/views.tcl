# Hand-off views of the final layout, one session each: a timing model (FLOW_VIEW=model) for the
# corner FLOW_CORNER, since with both corners loaded the fast model would take the slow
# clock-to-output, or the constraints of the mode FLOW_MODE (FLOW_VIEW=sdc), written out flat so
# that a tool reads them without the sign-off's helpers. The abstract comes with the SS model.
source flow/setup.tcl

set view $::env(FLOW_VIEW)
set corner $::env(FLOW_CORNER)
set raw $build/views_raw
file mkdir $raw $build/views
read_db $build/6_final.odb

foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] {
      read_liberty $lib
    }
  }
}
# the memories have a typical view only
foreach master $memory_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}
source flow/rc.tcl
set ::clock_tree_built 1

if {$view eq "sdc"} {
  set mode $::env(FLOW_MODE)
  read_sdc $sdc_dir/$mode.sdc
  read_spef $build/6_final.spef
  write_sdc -no_timestamp $raw/dassie_corr_$mode.sdc
  puts "views: wrote $raw/dassie_corr_$mode.sdc"
} else {
  # the model's arcs start at the ports, so the ports get no driving cell here
  set ::sdc_timing_view 1
  read_sdc $sdc_dir/func.sdc
  read_spef $build/6_final.spef

  write_timing_model -library_name dassie_corr_$corner $raw/dassie_corr_$corner.lib
  puts "views: wrote $raw/dassie_corr_$corner.lib"
  if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $raw/dassie_corr.lef
    puts "views: wrote $raw/dassie_corr.lef"
  }
}
