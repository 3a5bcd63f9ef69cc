# Antenna and load fixes on the routed lane

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/lib/edge_diodes.tcl
set results $::env(RESULTS_DIR)
set objects $::env(OBJECTS_DIR)
set reports $::env(REPORTS_DIR)

# Check the input
set input 5_route_pre_fix.odb
if {![file exists $results/$input]} {
  error "ECO fix: no routed database $results/$input"
}
if {![file exists $results/5_route.sdc]} {
  error "ECO fix: no constraints $results/5_route.sdc"
}
# Time the stage in the sign-off mode that ECO_FIX_SDC names (its files, from the project's root), or else in flow
# mode. The top's flow mode has its worst setup on a scan_en path that no sign-off mode times, so a guard there
# guarded nothing, and the sixth pass's top kept two func paths short.
set sdc 5_route.sdc
if {[info exists ::env(ECO_FIX_SDC)] && $::env(ECO_FIX_SDC) ne ""} {
  set sdc eco_fix_mode.sdc
  set fh [open $results/$sdc w]
  puts $fh "set ::clock_tree_built 1"
  foreach file $::env(ECO_FIX_SDC) {
    set path [file join $::env(PROJECT_ROOT) $file]
    if {![file exists $path]} {
      error "ECO fix: no constraint file $path"
    }
    puts $fh "source $path"
  }
  close $fh
}
load_design $input $sdc
puts "ECO fix: timed with $sdc"
::hde_lane_pin_antennas [expr {[info exists ::env(LANE_ANTENNA)] ? $::env(LANE_ANTENNA) : ""}]
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "ECO fix: $results/$input holds no block"
}
set wired 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
if {$wired == 0} {
  error "ECO fix: $results/$input has no routed net"
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Settings
# The stage reads 5_route_pre_fix.odb, which the eco-fix target keeps, and writes 5_route.odb. ECO_FIX_ROUNDS bounds
# the rounds; a level still not clean after the last one fails the stage and is left as eco_fix_failed.odb.
set max_rounds [expr {[info exists ::env(ECO_FIX_ROUNDS)] ? $::env(ECO_FIX_ROUNDS) : 6}]
set margin [expr {[info exists ::env(ECO_FIX_MARGIN)] ? $::env(ECO_FIX_MARGIN) : 0.03}]
set slow_cap [expr {[info exists ::env(ECO_FIX_SLOW_CAP)] ? $::env(ECO_FIX_SLOW_CAP) : 1.12}]
set fast_cap [expr {[info exists ::env(ECO_FIX_FAST_CAP)] ? $::env(ECO_FIX_FAST_CAP) : 0.88}]
set clock_slew [expr {[info exists ::env(ECO_FIX_CLOCK_SLEW)] ? $::env(ECO_FIX_CLOCK_SLEW) : 0.15}]
set ::fix_count 0

# Extract a copy in a separate session and read its SPEF for each corner
# Extraction rewrites every wire of the database in its own order and drops the router's patches, and detailed
# routing on such a database stopped on a non-orthogonal wire (DRT-1010), so this session never extracts. The slow
# corner reads the capacitance times ECO_FIX_SLOW_CAP (default 1.12) and the fast one times ECO_FIX_FAST_CAP
# (default 0.88), as sign-off reads them, so the timer's own load check against the Liberty limits is sign-off's.
proc ::fix_extract {block round slow_cap fast_cap} {
  set objects $::env(OBJECTS_DIR)
  set copy $objects/eco_fix_extract.odb
  set spef $objects/eco_fix_extract.spef
  set log $::env(LOG_DIR)/5_5_eco_fix_extract_$round.log
  file delete -force $spef
  write_db $copy
  set script $objects/eco_fix_extract.tcl
  set fh [open $script w]
  puts $fh "read_db $copy"
  puts $fh "define_process_corner -ext_model_index 0 X"
  puts $fh "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $fh "write_spef $spef"
  close $fh
  set exe [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  if {[catch {exec $exe -no_init -no_splash -threads $::env(NUM_CORES) -exit $script >& $log} message]} {
    error "ECO fix: extraction failed ($message), see $log"
  }
  if {![file exists $spef] || [file size $spef] == 0} {
    error "ECO fix: extraction wrote no SPEF, see $log"
  }

  # Scale the capacitance unit for each corner
  set fh [open $spef]
  set text [read $fh]
  close $fh
  foreach {corner factor} [list slow $slow_cap fast $fast_cap] {
    set scaled $text
    if {[regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $factor PF" scaled] != 1} {
      error "ECO fix: no '*C_UNIT 1 PF' line in $spef"
    }
    set fh [open $objects/eco_fix_$corner.spef w]
    puts -nonewline $fh $scaled
    close $fh
    read_spef -corner $corner $objects/eco_fix_$corner.spef
  }
  file delete -force $copy
}

# Find a pin of the database from a report's name
proc ::fix_iterm {block name} {
  set cut [string last / $name]
  if {$cut < 0} {
    return ""
  }
  set cell [string range $name 0 [expr {$cut - 1}]]
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $cell]]
  }
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $cell]]
  }
  if {$inst eq "NULL"} {
    error "ECO fix: no cell $cell of pin $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} {
    error "ECO fix: no pin $name"
  }
  return $iterm
}

# Gate pins over an antenna ratio, from check_antennas's report
proc ::fix_antenna_pins {report} {
  set pins {}
  set net ""
  set pin ""
  set fh [open $report]
  foreach line [split [read $fh] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[string match *VIOLATED* $line] && $pin ne "" && [lsearch -exact $pins $pin] < 0} {
      lappend pins $pin
    }
  }
  close $fh
  return $pins
}

# Macro input pins whose nets climb above a layer with no diode on them (ECO_FIX_MACRO_LAYER, a routing layer's name;
# unset, none)
# The strict antenna deck (scripts/strict_antenna.sh) counts a diffusion only from the layer that joins it. On the top
# of bf069a3, with the lane of a66f1e8's clean build, it failed on the address latch behind lane bank 2's A_ADDR[4]:
# the lane's route of that net (net11118) runs 174 um on Metal3 from the SRAM pin and reaches its driver only through
# Metal4 and Metal5, so up to Metal4 the latch's 0.2 um2 gate carried the SRAM's own Metal2 (13.9 um2 by its LEF) and
# that Metal3, a cumulative ratio of 246.7 at Metal4 (limit 200; the check fails above 220); gates behind four pins of
# bank 3 stood at 200.7 to 211.7. OpenROAD's check read the same net at 176.1 at Metal3 and 184.7 at Metal4 and
# passed it: it left out the SRAM's own Metal2, which the LEF gives only as a partial area and the deck counts (64 of
# the 246.7). Such a pin gets a diode beside it, which joins the net below the long wires, one pin a net.
proc ::fix_macro_pins {block layer_name} {
  set tech [[ord::get_db] getTech]
  set bound [$tech findLayer $layer_name]
  if {$bound eq "NULL"} {
    error "ECO fix: no routing layer $layer_name (ECO_FIX_MACRO_LAYER)"
  }
  set bound_level [$bound getRoutingLevel]
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    set macro_pin ""
    set has_diode 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_antenna* [$master getName]]} {
        set has_diode 1
      } elseif {$macro_pin eq "" && [$master isBlock] && [$iterm isInputSignal]} {
        set macro_pin $iterm
      }
    }
    if {$macro_pin eq "" || $has_diode} {
      continue
    }
    # The highest routing layer of the net's wire
    set top 0
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
          $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_TECH_VIA $::odb::dbWireDecoder_VIA]} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
          set top [$layer getRoutingLevel]
        }
      }
    }
    if {$top > $bound_level} {
      lappend pins "[[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]"
    }
  }
  return $pins
}

# Driver pins over a slew or capacitance limit at any corner
proc ::fix_load_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin] && [lsearch -exact $pins $pin] < 0} {
      lappend pins $pin
    }
  }
  return $pins
}

# Pins and places of every signal net
# Register clock pins and latch enables on a clock net over the clock slew bound (ECO_FIX_CLOCK_SLEW, default 0.15 ns,
# at the slow corner). The repair stage buffers register clock pins before its own repairs and routing, which can
# still lengthen a clock net or load it with diodes.
proc ::fix_clock_pins {block bound} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin_name {CLK GATE_N} {
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/$pin_name]
      if {$pin eq ""} {
        set pin [get_pins -quiet [string map {\\ {}} [$inst getName]]/$pin_name]
      }
      if {$pin eq ""} {
        error "ECO fix: no timing pin for [$inst getName]/$pin_name"
      }
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $bound} {
        puts "ECO fix: [$inst getName]/$pin_name at [format %.3f $slew] ns on [[$iterm getNet] getName]"
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# A clock buffer of its own beside a register clock pin or a latch enable, as the repair stage gives registers
proc ::fix_clock_buffer {block iterm} {
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set name "clkbuf_fix_[incr ::fix_clock_buffers]"
  set buffer [odb::dbInst_create $block $master $name]
  set leaf [odb::dbNet_create $block "${name}_net"]
  $leaf setSigType CLOCK
  $iterm disconnect
  $iterm connect $leaf
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leaf
  set box [$inst getBBox]
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "ECO fix: $name drives [$inst getName]/[[$iterm getMTerm] getName] from [$net getName]"
}
set ::fix_clock_buffers 0

proc ::fix_signatures {block} {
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
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# An antenna diode beside a gate pin, or below an SRAM pin, joined to the pin's net
proc ::fix_diode {block iterm} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set inst [$iterm getInst]
  set diode [odb::dbInst_create $block $master "eco_fix_diode_[incr ::fix_count]"]
  [$diode findITerm A] connect [$iterm getNet]
  set pin [$iterm getBBox]
  set box [$inst getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  if {[[$inst getMaster] getName] eq "hde_lane"} {
    # A lane's pins face the horizontal channel, from above or from below: at the pin, for the legalizer to take
    # out of the lane
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  } elseif {[[$inst getMaster] isBlock]} {
    # The SRAM pins face down into the pin channel
    set y [expr {[$box yMin] - [$master getHeight]}]
  } else {
    set x [$box xMax]
    set y [$box yMin]
  }
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  return $diode
}

# Two more diodes for a gate pin that one at its cell did not mend: at the pin's x, `rows` rows above the cell and
# as many below it. On 1ab2229's top with the relay's useful skew, the scan inputs of six of the scheduler's
# broadcast registers sat on 290 um Metal2 runs up the east column (a cumulative ratio of 280 to 300 against 200),
# and the router joined each diode at the cell to the net on Metal3, beside the driver, off the gate's Metal2: six
# rounds of diodes there left the six pins as they were. A diode in the row above or below the pin, under the pin's
# Metal2, is joined to that Metal2; a trial put four of five such pins under the limit, and a pin that still fails
# gets its next pair a row further out.
proc ::fix_diode_pair {block iterm rows} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set inst [$iterm getInst]
  set pin [$iterm getBBox]
  set box [$inst getBBox]
  set height [$master getHeight]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
  set diodes {}
  foreach y [list [expr {[$box yMax] + ($rows - 1) * $height}] [expr {[$box yMin] - $rows * $height}]] {
    set diode [odb::dbInst_create $block $master "eco_fix_diode_[incr ::fix_count]"]
    [$diode findITerm A] connect [$iterm getNet]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend diodes $diode
  }
  return $diodes
}

# A stronger driver for a pin over its load: the next size of the same cell, or else a buffer after it
proc ::fix_drive {block iterm {sizes {2 4 8 16}}} {
  set db [ord::get_db]
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {![$master isBlock] && [regexp {^(.*)_([0-9]+)$} [$master getName] -> base size]} {
    foreach bigger $sizes {
      if {$bigger <= $size} {
        continue
      }
      set candidate [$db findMaster ${base}_$bigger]
      if {$candidate ne "NULL"} {
        $inst swapMaster $candidate
        puts "ECO fix: [$inst getName] [$master getName] -> [$candidate getName]"
        return $inst
      }
    }
  }
  set strong [$db findMaster sg13g2_buf_8]
  set net [$iterm getNet]
  set name "eco_fix_drive_[incr ::fix_count]"
  set buffer [odb::dbInst_create $block $strong $name]
  set load_net [odb::dbNet_create $block "${name}_net"]
  foreach load [$net getITerms] {
    if {$load ne $iterm} {
      $load disconnect
      $load connect $load_net
    }
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $load_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $load_net
  set box [$iterm getBBox]
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "ECO fix: [$inst getName]/[[$iterm getMTerm] getName] gets $name"
  return $buffer
}

# Drivers over ECO_FIX_PATH_SLEW (ns, default 0.4) on the setup paths under the floor, clock nets left to the tree
proc ::fix_path_drivers {block floor bound} {
  set drivers {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
                      -slack_max $floor] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output" || [string first / [get_full_name $pin]] < 0} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $bound} {
        continue
      }
      set iterm [::fix_iterm $block [get_full_name $pin]]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [lsearch -exact $drivers $iterm] >= 0} {
        continue
      }
      lappend drivers $iterm
    }
  }
  return $drivers
}

# Router's violations in its report
proc ::fix_drc_count {report} {
  if {![file exists $report]} {
    error "ECO fix: no router report $report"
  }
  set fh [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $fh]]
  close $fh
  return $count
}

# Route the nets without wires; on a net that the router names in an error, take its wires off and route again
proc ::fix_detailed_route {block round} {
  set report $::env(REPORTS_DIR)/5_route_eco_fix_drc_$round.rpt
  set route_args [list -output_drc $report -verbose 1]
  if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} {
      return $report
    }
    puts "ECO fix: detailed routing stopped: $message"
    set freed 0
    foreach word [regexp -all -inline {[^\s'"()]+} $message] {
      set net [$block findNet $word]
      if {$net eq "NULL" && [string first / $word] > 0 && ![catch {::fix_iterm $block $word} iterm]} {
        set net [$iterm getNet]
      }
      if {$net ne "NULL" && $net ne "" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
        odb::dbWire_destroy [$net getWire]
        puts "ECO fix: wires of [$net getName] taken off"
        incr freed
      }
    }
    if {$freed == 0} {
      error "ECO fix: detailed routing failed in round $round: $message"
    }
  }
  error "ECO fix: detailed routing failed three times in round $round"
}

# Worst slack of one kind, from the timer
proc ::fix_worst {kind} {
  return [format %.3f [expr {[sta::worst_slack_cmd $kind] * 1e9}]]
}

set history {}
# Diodes given so far to each gate pin that an antenna check named
set ::fix_diode_tries [dict create]
set clean 0
for {set round 1} {$round <= $max_rounds + 1} {incr round} {
  set start [clock seconds]

  # Check antennas, loads and timing
  ::fix_extract $block $round $slow_cap $fast_cap
  set antenna_report $reports/eco_fix_antennas_$round.rpt
  set antenna_nets [check_antennas -report_file $antenna_report]
  set antenna_pins [::fix_antenna_pins $antenna_report]
  set macro_pins {}
  if {[info exists ::env(ECO_FIX_MACRO_LAYER)] && $::env(ECO_FIX_MACRO_LAYER) ne ""} {
    foreach name [::fix_macro_pins $block $::env(ECO_FIX_MACRO_LAYER)] {
      if {[lsearch -exact $antenna_pins $name] < 0} {
        lappend macro_pins $name
      }
    }
    puts "ECO fix round $round: [llength $macro_pins] macro input pins on nets above $::env(ECO_FIX_MACRO_LAYER) without a diode"
  }
  set load_pins [::fix_load_pins]
  set clock_pins [::fix_clock_pins $block $clock_slew]
  set setup [::fix_worst max]
  set hold [::fix_worst min]
  if {$round == 1} {
    set setup_floor [expr {[info exists ::env(ECO_FIX_SETUP_FLOOR)] ? $::env(ECO_FIX_SETUP_FLOOR) : min(0.0, $setup)}]
    set hold_floor [expr {[info exists ::env(ECO_FIX_HOLD_FLOOR)] ? $::env(ECO_FIX_HOLD_FLOOR) : min(0.0, $hold)}]
  }
  puts "ECO fix round $round, check: $antenna_nets antenna nets ([llength $antenna_pins] pins), [llength $load_pins] pins over slew or load, [llength $clock_pins] clock pins over the clock slew bound, setup $setup ns (floor $setup_floor), hold $hold ns (floor $hold_floor)"
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay max -fields {slew cap net} -digits 3
  if {$round > 1} {
    lset history end [concat [lindex $history end] [list $antenna_nets [llength $load_pins] $setup $hold \
      [expr {[clock seconds] - $round_start}]]]
  }
  set setup_short [expr {$setup < $setup_floor}]
  set hold_short [expr {$hold < $hold_floor}]
  if {$antenna_nets == 0 && $macro_pins eq "" && $load_pins eq "" && $clock_pins eq "" && !$setup_short && !$hold_short} {
    set clean 1
    break
  }
  if {$round > $max_rounds} {
    break
  }
  set round_start $start
  lappend history [list $round $antenna_nets [llength $load_pins] $setup $hold]

  # Take out the filler cells
  set fillers 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
      odb::dbInst_destroy $inst
      incr fillers
    }
  }
  puts "ECO fix: $fillers filler cells taken out"

  # Hold the placed cells and start incremental routing
  set held [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set held [$inst getName] [[$inst getMaster] getName]
    }
  }
  set before [::fix_signatures $block]
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental

  # Add a diode at each failing gate pin, and a pair along the pin's wire where an earlier round's diode did not
  # mend it (::fix_diode_pair)
  set diodes 0
  foreach name [concat $antenna_pins $macro_pins] {
    set iterm [::fix_iterm $block $name]
    if {[$iterm getNet] eq "NULL"} {
      error "ECO fix: antenna pin $name has no net"
    }
    set tries [expr {[dict exists $::fix_diode_tries $name] ? [dict get $::fix_diode_tries $name] : 0}]
    if {$tries > 0 && ![[[$iterm getInst] getMaster] isBlock]} {
      set added [::fix_diode_pair $block $iterm $tries]
    } else {
      set added [list [::fix_diode $block $iterm]]
    }
    dict set ::fix_diode_tries $name [expr {$tries + 1}]
    foreach diode $added {
      puts "ECO fix: [$diode getName] at $name on [[$iterm getNet] getName]"
      incr diodes
    }
  }

  # A clock buffer beside each clock pin over the clock slew bound
  foreach iterm $clock_pins {
    ::fix_clock_buffer $block $iterm
  }

  # Strengthen each driver over its load
  foreach name $load_pins {
    set iterm [::fix_iterm $block $name]
    if {![$iterm isOutputSignal]} {
      # A load pin: fix its net's driver
      set driver ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver eq ""} {
        error "ECO fix: no driver for $name"
      }
      set iterm $driver
    }
    ::fix_drive $block $iterm
  }
  global_connect

  # Size up cells on the paths under the setup floor, and repair hold under its floor
  # A rerouted net takes other tracks, and its new neighbours can slow a critical net: in the first trial a bank
  # data input's new wire ran 180 um beside the residue check's slowest net, which took setup from +0.020 to
  # -0.036 ns. The floors default to the input's worst slack or 0, whichever is lower (ECO_FIX_SETUP_FLOOR,
  # ECO_FIX_HOLD_FLOOR), and repair aims ECO_FIX_MARGIN (default 0.03 ns) above them.
  if {$setup_short} {
    set path_bound [expr {[info exists ::env(ECO_FIX_PATH_SLEW)] ? $::env(ECO_FIX_PATH_SLEW) : 0.4}]
    foreach iterm [::fix_path_drivers $block $setup_floor $path_bound] {
      ::fix_drive $block $iterm {4 8 16 2}
    }
    global_connect
    repair_timing -setup -sequence sizeup -setup_margin [expr {$setup_floor + $margin}] -max_passes 10
  }
  if {$hold_short} {
    repair_timing -hold -hold_margin [expr {$hold_floor + $margin}] -allow_setup_violations
  }
  # A buffer at a lane's edge leaves the lane pin or gate on a net without the diode that the top put there
  ::hde_edge_diodes $block eco_fix_edge_diode
  set resized 0
  dict for {name master} $held {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
      incr resized
    }
  }

  # Legalize the new and resized cells only
  set locked {}
  dict for {name master} $held {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Take the wires off every net whose pins changed or moved
  set after [::fix_signatures $block]
  set changed {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      lappend changed $name
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "ECO fix round $round: $diodes diodes, [llength $load_pins] drivers, $resized cells resized, [llength $changed] nets routed again: [join $changed { }]"

  # Route the changed nets
  global_route -end_incremental
  set drc_report [::fix_detailed_route $block $round]
  set drc [::fix_drc_count $drc_report]
  if {$drc > 0} {
    error "ECO fix: detailed routing left $drc violations in round $round, see $drc_report"
  }
  if {![design_is_routed]} {
    error "ECO fix: unrouted nets after round $round"
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

# Summary by round
puts "ECO fix summary (antenna nets, pins over slew or load, worst slack in ns, seconds), before -> after each round:"
puts [format "%-6s %-10s %-10s %-18s %-18s %s" round antenna load setup hold seconds]
foreach entry $history {
  lassign $entry number antenna_before load_before setup_before hold_before antenna_after load_after setup_after \
    hold_after seconds
  puts [format "%-6s %-10s %-10s %-18s %-18s %s" $number "$antenna_before -> $antenna_after" \
    "$load_before -> $load_after" "$setup_before -> $setup_after" "$hold_before -> $hold_after" $seconds]
}

if {!$clean} {
  write_db $objects/eco_fix_failed.odb
  error "ECO fix: $antenna_nets antenna nets, [llength $load_pins] pins over slew or load, setup $setup ns and hold $hold ns after $max_rounds rounds; the database is $objects/eco_fix_failed.odb"
}
write_db $results/5_route.odb
puts "ECO fix: clean after [llength $history] rounds, written $results/5_route.odb"
