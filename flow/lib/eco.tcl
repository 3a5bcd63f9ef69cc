# Repair on the routed database, between detailed routing and the final stage
#
# Repair before routing works on estimated wires. The routed lane came out 0.11 ns short of setup on the residue
# check behind the capture registers, and with 18 pins over the SRAMs' slew limit where hold delay cells drive
# them, since hold repair comes after the last repair of slew. This stage extracts the routed wires, repairs setup
# and hold on them, strengthens the drivers of the nets over a slew or capacitance limit, legalizes the new and
# resized cells with the other cells held, and routes the level again. It reads 5_route.odb and writes it again,
# and keeps the database it read as 5_route_pre_eco.odb; the flow's final stage then runs on the repaired
# database.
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

# Drivers of the nets that break a slew or capacitance limit on the routed wires: a buffer becomes sg13g2_buf_8,
# and any other driver but an SRAM, hold buffers included, gets an sg13g2_buf_8 after it, beside it. This runs before repair_design, whose
# own new buffers are sized against unannotated wires (sg13g2_buf_1 on 600 um nets, which after routing broke the
# SRAMs' slew limit by up to 2.6 ns) and are made sg13g2_buf_8 after it.
proc ::hde_strengthen_drivers {block} {
  set db [ord::get_db]
  set strong [$db findMaster sg13g2_buf_8]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    # The report names pins without the database's escapes: find the cell, then its pin
    set cut [string last / $name]
    if {$cut < 0} {
      # a port
      continue
    }
    set cell [string range $name 0 [expr {$cut - 1}]]
    set inst [$block findInst [string map {[ \\[ ] \\]} $cell]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $cell]
    }
    if {$inst eq "NULL"} {
      error "no cell $cell of $name in the slew report"
    }
    set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
    if {$iterm eq "NULL"} {
      error "no pin $name in the slew report"
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  set swapped 0
  set added 0
  foreach net $nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      # An SRAM output feeds its capture register directly, on the read path; it is left as it is
      continue
    }
    # A hold buffer keeps its delay and gets a strong buffer after it instead
    if {[string match sg13g2_buf_* $master_name] && ![string match hold* [$inst getName]]} {
      if {$master_name ni {sg13g2_buf_8 sg13g2_buf_16}} {
        $inst swapMaster $strong
        incr swapped
      }
      continue
    }
    # A buffer after any other driver, on the loads' side
    set name "eco_drive_[incr ::hde_eco_buffers]"
    set buffer [odb::dbInst_create $block $strong $name]
    set load_net [odb::dbNet_create $block "${name}_net"]
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        $iterm disconnect
        $iterm connect $load_net
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $load_net
    set box [$inst getBBox]
    $buffer setLocation [$box xMax] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr added
  }
  global_connect
  puts "ECO: [llength $nets] nets over a slew or capacitance limit, $swapped buffers made sg13g2_buf_8, $added sg13g2_buf_8 added"
}
set ::hde_eco_buffers 0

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

  # Take out the filler cells only: remove_fillers also took out every decap cell
  set fillers 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
      odb::dbInst_destroy $inst
      incr fillers
    }
  }
  puts "ECO: $fillers filler cells taken out"
  set existing [dict create]
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
  }
  # repair_timing alone stopped on signal 11 in this session; after repair_design it runs
  ::hde_strengthen_drivers $block
  repair_design_helper
  # repair_design's new buffers were sized against unannotated wires: each becomes at least sg13g2_buf_8. This comes
  # before hold repair, whose buffers must keep their delay: made sg13g2_buf_8 too, they left hold at -0.114 ns.
  set strong [[ord::get_db] findMaster sg13g2_buf_8]
  set upsized 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $existing [$inst getName]] && [string match sg13g2_buf_* $master_name] \
        && $master_name ni {sg13g2_buf_8 sg13g2_buf_16}} {
      $inst swapMaster $strong
      incr upsized
    }
  }
  repair_timing_helper -setup
  repair_timing_helper -hold
  puts "ECO: $upsized new buffers made sg13g2_buf_8"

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
  # The level's own global routing arguments: the top allows the few overflows that detailed routing clears
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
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

# Written before the last extraction, which drops the router's patches (the Metal4 minimum-area ones among them)
orfs_write_db $results/5_route.odb
::hde_extract
puts "ECO, after repair:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators
file delete $results/eco.spef
