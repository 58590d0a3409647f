# each of the flow's own checks is fed one fault in memory and must fail
source flow/setup.tcl
source flow/checks.tcl
read_db $build/3_place.odb
source flow/libraries.tcl
read_sdc $sdc_dir/func.sdc
set block [ord::get_db_block]
set caught 0

# a supply pin left open
set inst [lindex [$block getInsts] 100]
set pin [$inst findITerm VDD]
$pin disconnect
if {[catch {check_supplies} message]} {
  puts "ok supply: $message"
  incr caught
}
$pin connect [$block findNet VDD]

# two memories on one spot
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}
set moved [lindex $memories 1]
$moved setPlacementStatus PLACED
$moved setLocation {*}[[lindex $memories 0] getLocation]
$moved setPlacementStatus FIRM
if {[catch {check_memories} message]} {
  puts "ok memory: $message"
  incr caught
}

# an output without its delay
unset_output_delay -clock core_clk [get_ports out_valid]
if {[catch {check_constrained} message]} {
  puts "ok constraints: $message"
  incr caught
}

puts "$caught passed, [expr {3 - $caught}] failed"
if {$caught != 3} {
  error "a check let a fault through"
}
