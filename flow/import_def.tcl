source flow/setup.tcl

# a layout whose wiring was spliced as DEF, back into a database for the finish stage
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master $memory_masters {
  read_lef $platform/lef/$master.lef
}
read_def $::env(FLOW_DEF)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

write_db $build/5_2_route.odb
