source flow/setup.tcl
source flow/stage.tcl

read_db $::env(FLOW_RELEASE)/6_final.odb
source flow/corners.tcl
source flow/rc.tcl
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
source $build/eco_patch.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix eco1_

# the database keeps the netlist's escapes on brackets
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# registers by the RTL's name, without the synthesis's suffix
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(S?DFF|SDF)} [[$inst getMaster] getName]]} {
    regsub {\$_[A-Z0-9_]+_$} [plain [$inst getName]] "" name
    dict set registers $name $inst
  }
}

set fill_masters {}
foreach flavour {L SL} {
  foreach size {10 6 4 2 1} {
    lappend fill_masters DECAPx${size}_ASAP7_75t_$flavour
  }
  lappend fill_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# fill gives way to the new cells; what they don't cover is put back as it was
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
puts "eco: [llength $fillers] fill cells taken out"

global_route -start_incremental

# nets of the patch
set new_nets {}
set touched {}
set new_cells {}

proc new_net {name} {
  global new_nets block
  if {![dict exists $new_nets $name]} {
    dict set new_nets $name [odb::dbNet_create $block [escaped $name]]
  }
  return [dict get $new_nets $name]
}

proc pin_net {inst pin} {
  global block prefix touched
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$prefix[$inst getName]_$pin"]
    $iterm connect $net
  }
  dict set touched [$net getName] $net
  return $net
}

proc tie_net {level} {
  global db block prefix new_cells
  set name ${prefix}tie_[string tolower $level]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [odb::dbInst_create $block [$db findMaster TIE${level}x1_ASAP7_75t_L] $name]
    lappend new_cells $inst
    [$inst findITerm $level] connect [new_net $name]
  }
  return [new_net $name]
}

proc reference_net {reference} {
  global registers block
  lassign $reference kind name pin
  switch $kind {
    new {
      return [new_net $name]
    }
    register {
      if {![dict exists $registers $name]} {
        error "register $name is not in the layout"
      }
      return [pin_net [dict get $registers $name] $pin]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "port $name is not in the layout"
      }
      return [$bterm getNet]
    }
    instance {
      set inst [$block findInst [escaped $name]]
      if {$inst eq "NULL"} {
        error "instance $name is not in the layout"
      }
      return [pin_net $inst $pin]
    }
    tie {
      return [tie_net $name]
    }
  }
  error "unknown reference $reference"
}

# new gates and registers
foreach gate $eco_gates {
  lassign $gate name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
  lappend new_cells $inst
  foreach {pin reference} $connections {
    [$inst findITerm $pin] connect [reference_net $reference]
  }
}

set new_registers {}
foreach entry $eco_registers {
  lassign $entry name master data output same_clock
  set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
  lappend new_cells $inst
  [$inst findITerm D] connect [reference_net $data]
  [$inst findITerm QN] connect [reference_net $output]
  regsub {\$_[A-Z0-9_]+_$} $name "" base
  dict set registers $base $inst
  lappend new_registers [list $inst $same_clock]
}

# endpoints that take a new cone, and the old cone swept where nothing reads it any more
set loose {}
foreach entry $eco_endpoints {
  set reference [lindex $entry end]
  switch [lindex $entry 0] {
    register {
      set iterm [[dict get $registers [lindex $entry 1]] findITerm [lindex $entry 2]]
    }
    instance {
      set iterm [[$block findInst [escaped [lindex $entry 1]]] findITerm [lindex $entry 2]]
    }
    default {
      error "endpoint $entry is not a cell pin"
    }
  }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [reference_net $reference]
  lappend loose [$old getName]
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set removed {}
while {[llength $loose]} {
  set net [$block findNet [lindex $loose 0]]
  set loose [lrange $loose 1 end]
  if {$net eq "NULL"} {
    continue
  }
  if {[loads $net]} {
    dict set touched [$net getName] $net
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [regexp {^(S?DFF|SDF|ICG|fakeram|TAPCELL)} [[$driver getMaster] getName]]} {
    dict set touched [$net getName] $net
    continue
  }
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other ne "NULL" && [$iterm isInputSignal] && [$other getSigType] eq "SIGNAL"} {
      lappend loose [$other getName]
    }
  }
  lappend removed [$driver getName]
  dict unset touched [$net getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "eco: [llength $new_cells] cells added, [llength $removed] removed"

# new cells start at the mean of the placed cells they connect to; clock, reset and scan enable nets
# are left out, because their pins are spread over the die
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] 1
}
foreach inst $new_cells {
  dict unset placed [$inst getName]
}
set waiting $new_cells
for {set round 0} {[llength $waiting] && $round < 50} {incr round} {
  set still {}
  foreach inst $waiting {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [dict exists $placed [$neighbour getName]]} {
          set box [$neighbour getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    } else {
      lappend still $inst
    }
  }
  set waiting $still
}
if {[llength $waiting]} {
  error "eco: [llength $waiting] new cells connect to nothing placed"
}

# only the new cells move in legalisation
set status {}
set start {}
foreach inst [$block getInsts] {
  if {$inst ni $new_cells} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    dict set start [$inst getName] [$inst getLocation]
  }
}

proc legalise_new {} {
  global block status start
  foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} {
      $inst setPlacementStatus [dict get $status [$inst getName]]
      if {[$inst getLocation] ne [dict get $start [$inst getName]]} {
        error "eco: [$inst getName] moved in legalisation"
      }
    }
  }
}
legalise_new


# each new register takes the clock leaf and scan enable of the nearest scan register on its clock net,
# and joins the scan chain right after the nearest scan register of a shortest chain, so that the chains
# stay within one flop of each other and keep their tails; test mode shifts every chain with tck
proc chain_next {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return NULL
}

# repair put buffers and inverter pairs into some links of the release's chains
proc chain_follow {net} {
  set next [chain_next $net]
  if {$next ne "NULL"} {
    return $next
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set found [chain_follow [[$inst findITerm Y] getNet]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

proc chain_reaches {net target} {
  if {$net eq $target} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      if {[chain_reaches [[$inst findITerm Y] getNet] $target]} {
        return 1
      }
    }
  }
  return 0
}

proc chain_flops {k} {
  global block
  set head [$block findInst [escaped "u_tap.g_scan\[$k\].u_scan_in"]]
  set tail [$block findInst [escaped "u_tap.g_scan\[$k\].u_scan_out"]]
  if {$head eq "NULL" || $tail eq "NULL"} {
    error "eco: the TAP's buffers of chain $k are not in the layout"
  }
  set net [[$head findITerm Y] getNet]
  set flops {}
  while {[set next [chain_follow $net]] ne "NULL"} {
    set flop [$next getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {[llength $flops] > 10000} {
      error "eco: chain $k does not end"
    }
  }
  if {![chain_reaches $net [[$tail findITerm A] getNet]]} {
    error "eco: chain $k does not end on its TAP buffer"
  }
  return $flops
}

set chain_count 8
set chain_of {}
for {set k 0} {$k < $chain_count} {incr k} {
  set flops [chain_flops $k]
  dict set chain_length $k [llength $flops]
  foreach flop $flops {
    dict set chain_of [$flop getName] $k
  }
}
set chained [lmap name [dict keys $chain_of] {
  regsub {\$_[A-Z0-9_]+_$} [plain $name] "" base
  set base
}]

proc nearest {inst candidates room} {
  global registers chain_of chain_length
  lassign [$inst getLocation] x y
  set best NULL
  set best_distance 0
  foreach name $candidates {
    set other [dict get $registers $name]
    if {![string match SDF* [[$other getMaster] getName]]} {
      continue
    }
    if {$room} {
      set output [[$other findITerm QN] getNet]
      if {$output eq "NULL" || [chain_next $output] eq "NULL" || ![dict exists $chain_of [$other getName]]} {
        continue
      }
      if {[dict get $chain_length [dict get $chain_of [$other getName]]] > [tcl::mathfunc::min {*}[dict values $chain_length]]} {
        continue
      }
    }
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "eco: no scan register on the clock of [$inst getName] to take it"
  }
  return $best
}

set stitched 0
foreach entry $new_registers {
  lassign $entry inst same_clock
  set beside [nearest $inst $same_clock 0]
  foreach pin {CLK SE} {
    set net [[$beside findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] $net
  }
  set ahead [nearest $inst $chained 1]
  set k [dict get $chain_of [$ahead getName]]
  set link [[$ahead findITerm QN] getNet]
  set next [chain_next $link]
  set output [[$inst findITerm QN] getNet]
  $next disconnect
  $next connect $output
  [$inst findITerm SI] connect $link
  dict set touched [$link getName] $link
  dict set touched [$output getName] $output
  dict set chain_length $k [expr {[dict get $chain_length $k] + 1}]
  incr stitched
}
puts "eco: $stitched new registers stitched into the scan chains, [join [dict values $chain_length] /] flops"

# The copied cones keep the sizes that synthesis gave them. They are sized and buffered for setup and
# hold here, with every cell and net of the release held as it is.
set before [llength [$block getInsts]]
set was_kept {}
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} {
    if {[$inst isDoNotTouch]} {
      dict set was_kept [$inst getName] 1
    }
    $inst setDoNotTouch 1
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {![dict exists $new_nets [plain [$net getName]]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
estimate_parasitics -placement
repair_timing -setup -setup_margin 40 -skip_pin_swap
repair_timing -hold -hold_margin 10

# Hold of the new scan links, in shift and then capture conditions. The mode registers' case analysis is
# set over the functional one, and the TAP's flops have only QN, so 0 stands for high.
set test_mode_pin [get_pins {u_tap.test_mode_q$*/QN}]
set scan_en_pin [get_pins {u_tap.scan_en_q$*/QN}]
foreach {test_mode scan_en} {0 0 0 1} {
  set_case_analysis $test_mode $test_mode_pin
  set_case_analysis $scan_en $scan_en_pin
  repair_timing -hold -hold_margin 10
}

# Where a new register takes its scan input straight from a register of the release, that net is held,
# so a buffer beside the new register delays the link for hold in shift conditions.
set_case_analysis 0 $test_mode_pin
set_case_analysis 0 $scan_en_pin
set delayed 0
foreach entry $new_registers {
  set inst [lindex $entry 0]
  set pin [get_pins "[plain [$inst getName]]/SI"]
  if {[get_property $pin slack_min] < 15} {
    lassign [$inst getLocation] x y
    set link [[$inst findITerm SI] getNet]
    $link setDoNotTouch 0
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name ${prefix}scan_hold \
      -net_name ${prefix}scan_hold -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    $link setDoNotTouch 1
    incr delayed
  }
}
puts "eco: $delayed scan links delayed for hold"
set_case_analysis 1 $test_mode_pin
set_case_analysis 1 $scan_en_pin
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} {
    $inst setDoNotTouch [dict exists $was_kept [$inst getName]]
  } elseif {$inst ni $new_cells} {
    lappend new_cells $inst
  }
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}
puts "eco: [expr {[llength [$block getInsts]] - $before}] cells added by repair"
legalise_new

# fill that the new cells don't cover goes back as it was
set covered {}
foreach inst $new_cells {
  lappend covered [$inst getBBox]
}
set restored 0
foreach entry $fillers {
  lassign $entry name master x y orient
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  set box [$inst getBBox]
  set overlap 0
  foreach other $covered {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      set overlap 1
      break
    }
  }
  if {$overlap} {
    odb::dbInst_destroy $inst
  } else {
    $inst setPlacementStatus PLACED
    incr restored
  }
}
puts "eco: [expr {[llength $fillers] - $restored}] fill cells give way to new cells"
global_connect

# the new and changed nets are routed again, the rest keeps its wires
foreach net [dict values $new_nets] {
  dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
file delete $build/eco_congestion.rpt
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
puts "eco: [dict size $touched] nets routed again"

set report [open $build/eco_summary.txt w]
puts $report "cells added: [llength $new_cells]"
puts $report "cells removed: [llength $removed]"
puts $report "registers added: [llength $new_registers]"
puts $report "registers stitched: $stitched"
puts $report "nets routed again: [dict size $touched]"
puts $report "global route overflow markers: [count_markers $build/eco_congestion.rpt]"
puts $report "fill cells taken out: [expr {[llength $fillers] - $restored}]"
close $report
set listing [open $build/eco_removed.txt w]
puts $listing [join [lsort $removed] "\n"]
close $listing

estimate_parasitics -global_routing
report_stage_timing $build/eco_grt_timing.txt

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/eco_route_drc.rpt -verbose 1
set summary [open $build/route_summary.txt w]
puts $summary "router markers left: [count_markers $build/eco_route_drc.rpt]"
close $summary

# the chains as stitched now
set chains [open $build/scan_chains.txt w]
for {set k 0} {$k < $chain_count} {incr k} {
  set flops [chain_flops $k]
  puts $chains "chain $k length [llength $flops] head [[lindex $flops 0] getName] tail [[lindex $flops end] getName]"
}
close $chains

write_db $build/5_2_route.odb
write_def $build/5_2_route.def
