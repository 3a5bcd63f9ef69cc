# Repair on the routed database, between detailed routing and the final stage
#
# Repair before routing works on estimated wires. The routed lane came out 0.11 ns short of setup on the residue
# check behind the capture registers, and with 18 pins over the SRAMs' slew limit where hold delay cells drive
# them, since hold repair comes after the last repair of slew. This stage extracts the routed wires, repairs slew,
# capacitance, setup and hold on them, legalizes the new and resized cells with the other cells held, and routes
# the level again. It reads 5_route.odb and writes it again, and keeps the database it read
# as 5_route_pre_eco.odb; the flow's final stage then runs on the repaired database.
# ECO_PASSES (default 1) sets the number of rounds.

source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
if {![file exists $results/5_route_pre_eco.odb]} {
  file copy $results/5_route.odb $results/5_route_pre_eco.odb
}
load_design 5_route_pre_eco.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Parasitics of the routed wires, as the final stage extracts them
proc ::hde_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco.spef
  read_spef $::env(RESULTS_DIR)/eco.spef
}

# Pins and places of every signal net, to find the nets that a repair changed
proc ::hde_net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]/[[$inst getMaster] getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set passes [expr {[info exists ::env(ECO_PASSES)] ? $::env(ECO_PASSES) : 1}]
for {set pass 1} {$pass <= $passes} {incr pass} {
  ::hde_extract
  puts "ECO pass $pass, before repair:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -violators

  set before [::hde_net_signatures $block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }

  remove_fillers
  repair_design_helper
  repair_timing_helper -setup
  repair_timing_helper -hold

  # Only the new and resized cells move in legalization: the others are locked around it
  set locked {}
  dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Route the whole level again on the repaired netlist. Routing only the changed nets, with incremental global
  # routing, stopped the detailed router on a non-orthogonal wire (DRT-1010).
  set after [::hde_net_signatures $block]
  set changed 0
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      incr changed
    }
  }
  puts "ECO pass $pass: $changed nets changed; every net is routed again"
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  source $::env(FASTROUTE_TCL)
  pin_access
  global_route -congestion_iterations 30
  # Antennas are repaired on the global routes, as in the flow's own step: repaired after detailed routing, the
  # second detailed routing stopped in pin access without a message
  repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
  check_placement -verbose
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1]
  if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route {*}$route_args
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

::hde_extract
puts "ECO, after repair:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators
file delete $results/eco.spef
orfs_write_db $results/5_route.odb
