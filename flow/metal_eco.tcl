source flow/setup.tcl

read_db $::env(FLOW_START)/6_final.odb
source $::env(FLOW_PATCH)

set block [ord::get_db_block]

# the database keeps the netlist's escapes on brackets
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
  global block
  set net [$block findNet [escaped $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  if {$net eq "NULL"} {
    error "metal eco: net $name is not in the layout"
  }
  return $net
}

set changed {}
set new_nets {}

proc patch_net {reference} {
  global block changed new_nets
  lassign $reference kind name
  if {$kind eq "new"} {
    if {![dict exists $new_nets $name]} {
      if {[$block findNet $name] ne "NULL"} {
        error "metal eco: new net $name is already in the layout"
      }
      dict set new_nets $name [odb::dbNet_create $block $name]
    }
    set net [dict get $new_nets $name]
  } else {
    set net [find_net $name]
  }
  dict set changed [$net getName] $net
  return $net
}

proc rewire {inst pin reference} {
  global changed
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed [$old getName] $old
    $iterm disconnect
  }
  $iterm connect [patch_net $reference]
}

# each bound spare leaves its tie net and takes the change's nets; no cell is added, moved or resized
set cells_before [llength [$block getInsts]]
foreach gate $patch_gates {
  lassign $gate name master pins
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "metal eco: spare $name is not in the layout"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "metal eco: spare $name is a [[$inst getMaster] getName], not a $master"
  }
  foreach {pin reference} $pins {
    rewire $inst $pin $reference
  }
}

foreach endpoint $patch_endpoints {
  lassign $endpoint name pin reference
  set inst [$block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "metal eco: register $name is not in the layout"
  }
  rewire $inst $pin $reference
}

# a spare input that the change leaves on its tie net keeps it
foreach gate $patch_gates {
  set inst [$block findInst [lindex $gate 0]]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "metal eco: [$inst getName]/[$mterm getName] is left open"
    }
  }
}
if {[llength [$block getInsts]] != $cells_before} {
  error "metal eco: the cell count changed"
}

# the changed nets are routed anew with every other net held
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set listing [open $build/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $listing $name
}
close $listing

set summary [open $build/metal_eco_summary.txt w]
puts $summary "spares bound: [llength $patch_gates]"
puts $summary "registers rewired: [llength $patch_endpoints]"
puts $summary "new nets: [dict size $new_nets]"
puts $summary "changed nets: [dict size $changed]"
close $summary

write_def $build/metal_eco_patched.def
