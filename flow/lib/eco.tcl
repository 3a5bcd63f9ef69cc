# Repair on the routed database, between detailed routing and the final stage
#
# Repair before routing works on estimated wires. The routed lane came out 0.11 ns short of setup on the residue
# check behind the capture registers, and with 18 pins over the SRAMs' slew limit where hold delay cells drive
# them, since hold repair comes after the last repair of slew. This stage extracts the routed wires, repairs setup
# and hold on them, strengthens the drivers of the nets over a slew or capacitance limit, legalizes the new and
# resized cells with the other cells held, and routes the level again. It reads 5_route_pre_eco.odb, the routed
# database that the 'eco' target keeps, and writes 5_route.odb; the flow's final stage then runs on the repaired
# database.
# ECO_PASSES (default 1) sets the number of rounds.
#
# Besides the repair commands, each round:
# - puts a buffer in front of every output port that a register or other logic drives directly (the scan outputs,
#   whose chains are stitched after the flow buffers its ports);
# - gives every register on a clock net where a register's clock pin is over ECO_CLOCK_SLEW (ns, slowest corner
#   loaded) a clock buffer of its own beside it: the routed lane had two capture registers on a mid-tree clock net
#   230 um from its driver, at 204 ps against sign-off's 150 ps at the typical corner (226 ps at the slow one);
# - strengthens the drivers of nets whose SRAM input pins are over ECO_MACRO_SLEW (ns): sign-off's extraction read
#   the shared write data 7% slower than the flow's, past the SRAMs' 0.5952 ns; a net whose strong driver is still
#   too slow gets a buffer beside each SRAM's pins;
# - puts a buffer beside each SRAM output pin that drives more than ECO_MACRO_CAP (pF);
# - lifts the flow SDC's case analysis on the ports in ECO_FREE_PORTS (port and value pairs) for the repair of slew
#   and load, so that a static input's net gets its buffers;
# - adds decap where a 50 um square holds less than ECO_DECAP_PCT percent (default 3.5) of its cells' area in decap;
# - after detailed routing, puts an antenna diode beside every gate pin that the antenna check still finds and routes
#   the level once more (ECO_ANTENNA_ROUNDS, default 1), since a repair of the detailed routes stopped the next
#   detailed routing in pin access;
# - after the repairs, gives every lane input pin and every gate that a lane output drives a diode of its own again
#   where a repair left its net without one (flow/lib/edge_diodes.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/lib/edge_diodes.tcl
set results $::env(RESULTS_DIR)
# ECO_SDC: constraint files (from the project's root) that time the stage, read afresh on the routed database, in
# place of 5_route.sdc. The port budgets in 5_route.sdc count from the register that was nearest the mean clock
# arrival when the clock tree's repair read the constraints, before balance_clocks.tcl put its chains in: on
# b781e9d's top that register (u_map_relay1.out_first) sat about 0.5 ns before the routed mean, so this stage timed
# the map inputs about 0.5 ns easier than sign-off did, and sign-off found s_map_tvalid short of setup.
set sdc 5_route.sdc
if {[info exists ::env(ECO_SDC)] && $::env(ECO_SDC) ne ""} {
  set sdc eco_mode.sdc
  set fh [open $results/$sdc w]
  puts $fh "set ::clock_tree_built 1"
  foreach file $::env(ECO_SDC) {
    set path [file join $::env(PROJECT_ROOT) $file]
    if {![file exists $path]} {
      close $fh
      error "ECO: no constraint file $path"
    }
    puts $fh "source $path"
  }
  close $fh
}
load_design 5_route_pre_eco.odb $sdc
puts "ECO: timed with $sdc"
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
::hde_lane_pin_antennas [expr {[info exists ::env(LANE_ANTENNA)] ? $::env(LANE_ANTENNA) : ""}]

# ECO_ROUTE: all (default) routes every net again after a repair, changed only the nets it changed (::hde_route_changed)
set ::hde_route_mode [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "all"}]
if {$::hde_route_mode ni {all changed}} {
  error "ECO: ECO_ROUTE is $::hde_route_mode, not all or changed"
}

# Parasitics of the routed wires, as the final stage extracts them. ECO_SLOW_CAP and ECO_FAST_CAP (default 1) scale
# the capacitance that the slow and the fast corner read, as the fix stage (flow/lib/eco_fix.tcl) and sign-off read
# it (1.12 and 0.88): the lane's repair, timed on the unscaled wires, met its 0.3 ns margin on the residue check
# (+0.302 ns), and the fix stage read the same path at -0.351 ns after the level was routed again.
set ::hde_slow_cap [expr {[info exists ::env(ECO_SLOW_CAP)] ? $::env(ECO_SLOW_CAP) : 1}]
set ::hde_fast_cap [expr {[info exists ::env(ECO_FAST_CAP)] ? $::env(ECO_FAST_CAP) : 1}]

# Extraction rewrites the database's wires and drops the router's patches, and the detailed router then stopped on
# kept nets' rewritten wires (DRT-1010, a non-orthogonal wire), as in the fix stage. So when the stage keeps wires
# (ECO_ROUTE=changed), a copy of the database is extracted in a session of its own, and only the last extraction,
# after the database is written, runs in place.
proc ::hde_extract {{in_place 0}} {
  set spef $::env(RESULTS_DIR)/eco.spef
  if {$::hde_route_mode eq "changed" && !$in_place} {
    set copy $::env(RESULTS_DIR)/eco_extract.odb
    write_db $copy
    set script $::env(OBJECTS_DIR)/eco_extract.tcl
    set fh [open $script w]
    puts $fh "read_db $copy"
    puts $fh "define_process_corner -ext_model_index 0 X"
    puts $fh "extract_parasitics -ext_model_file $::env(RCX_RULES)"
    puts $fh "write_spef $spef"
    close $fh
    file delete -force $spef
    set log $::env(LOG_DIR)/5_4_eco_extract.log
    if {[catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit $script >& $log} message]} {
      error "ECO: extraction failed ($message), see $log"
    }
    if {![file exists $spef] || [file size $spef] == 0} {
      error "ECO: extraction wrote no SPEF, see $log"
    }
    file delete $copy
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }
  if {$::hde_slow_cap == 1 && $::hde_fast_cap == 1} {
    read_spef $spef
    return
  }
  set fh [open $spef]
  set text [read $fh]
  close $fh
  foreach {corner factor} [list slow $::hde_slow_cap fast $::hde_fast_cap] {
    set scaled $text
    if {[regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $factor PF" scaled] != 1} {
      error "ECO: no '*C_UNIT 1 PF' line in $spef"
    }
    set fh [open $::env(RESULTS_DIR)/eco_$corner.spef w]
    puts -nonewline $fh $scaled
    close $fh
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_$corner.spef
    file delete $::env(RESULTS_DIR)/eco_$corner.spef
  }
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
proc ::hde_strengthen_drivers {block {macro_nets {}} {path_nets {}}} {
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
  foreach net [concat $macro_nets $path_nets] {
    if {[lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  set swapped 0
  set added 0
  set near 0
  set outputs 0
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
      # An SRAM output over its load: a buffer beside the SRAM's pin takes the loads over. The third pass's lane
      # left bank 0's A_DOUT[7] at 79.6 fF against the SRAM's 64 fF at sign-off.
      set name "eco_drive_[incr ::hde_eco_buffers]"
      set buffer [odb::dbInst_create $block $strong $name]
      set load_net [odb::dbNet_create $block "${name}_net"]
      foreach iterm [$net getITerms] {
        if {$iterm ne $driver} {
          $iterm disconnect
          $iterm connect $load_net
        }
      }
      foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $load_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $load_net
      set box [$driver getBBox]
      $buffer setLocation [$box xMin] [expr {[$box yMin] - 8000}]
      $buffer setPlacementStatus PLACED
      incr outputs
      continue
    }
    # A hold buffer keeps its delay and gets a strong buffer after it instead
    if {[string match sg13g2_buf_* $master_name] && ![string match hold* [$inst getName]]} {
      if {$master_name ni {sg13g2_buf_8 sg13g2_buf_16}} {
        $inst swapMaster $strong
        incr swapped
        continue
      }
      if {[lsearch -exact $macro_nets $net] < 0} {
        continue
      }
      # A strong buffer still too slow at an SRAM pin: the wire is the cause, so a second one goes beside each
      # SRAM's pins and takes that SRAM's pins over. One buffer for every SRAM on the net: the third pass's lane put
      # one beside the first bank's BIST enable, which then drove the other banks' too (1.014 ns against 1.0 ns at
      # bank 3 at sign-off).
      set macro_pins [dict create]
      foreach iterm [$net getITerms] {
        set load_inst [$iterm getInst]
        if {[[$load_inst getMaster] isBlock]} {
          dict lappend macro_pins [$load_inst getName] $iterm
        }
      }
      dict for {macro pins} $macro_pins {
        set name "eco_drive_[incr ::hde_eco_buffers]"
        set buffer [odb::dbInst_create $block $strong $name]
        set load_net [odb::dbNet_create $block "${name}_net"]
        foreach iterm $pins {
          $iterm disconnect
          $iterm connect $load_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $load_net
        set box [[lindex $pins 0] getBBox]
        $buffer setLocation [$box xMin] [expr {[$box yMin] - 8000}]
        $buffer setPlacementStatus PLACED
        incr near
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
  puts "ECO: [llength $nets] nets over a slew or capacitance limit, $swapped buffers made sg13g2_buf_8, $added sg13g2_buf_8 added after other drivers, $near beside SRAM input pins, $outputs beside SRAM output pins"
}

# A buffer in front of each output port driven by anything but a buffer, beside the port
proc ::hde_buffer_ports {block} {
  set db [ord::get_db]
  set master [$db findMaster sg13g2_buf_4]
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set name "eco_port_[incr ::hde_eco_buffers]"
    set buffer [odb::dbInst_create $block $master $name]
    # The port keeps its net, which the buffer now drives; the old driver and its other loads move to a new net
    set inner [odb::dbNet_create $block "${name}_net"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$box xMin], [$core xMax] - 20000))}]
    set y [expr {max([$core yMin], min([$box yMin], [$core yMax] - 20000))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  global_connect
  puts "ECO: $added output ports given a buffer"
}

# A clock buffer of its own, beside it, for every register on a clock net where any register's clock pin is over the
# slew bound. All the net's registers get one, and the buffer is an sg13g2_buf_2, whose input is lighter than a
# register's clock pin: the fifth pass gave only the registers over the bound an sg13g2_buf_8 each, three times a
# clock pin's load, and a spare flop left on the same net rose to 217 ps against 150 ps at sign-off.
proc ::hde_clock_pins {block bound} {
  set db [ord::get_db]
  set master [$db findMaster sg13g2_buf_2]
  set registers [dict create]
  set slow_nets [dict create]
  foreach inst [$block getInsts] {
    set m [$inst getMaster]
    if {[$m isBlock] || [string match clkbuf* [$inst getName]]} {
      continue
    }
    # Registers and clock gates: the cells with a CLK pin (a clock gate's GATE pin is its enable)
    set clock_pin ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        set clock_pin $iterm
        break
      }
    }
    if {$clock_pin eq "" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {$pin eq ""} {
      set pin [get_pins -quiet [string map {\\ {}} [$inst getName]]/CLK]
    }
    if {$pin eq ""} {
      error "no timing pin for [$inst getName]"
    }
    set net [$clock_pin getNet]
    dict lappend registers [$net getName] $clock_pin
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $bound} {
      puts "ECO: [$inst getName] clock pin at [format %.3f $slew] ns on [$net getName]"
      dict set slow_nets [$net getName] 1
    }
  }

  # Buffer every register on those nets
  set added 0
  foreach net_name [dict keys $slow_nets] {
    foreach clock_pin [dict get $registers $net_name] {
      set inst [$clock_pin getInst]
      set net [$clock_pin getNet]
      set name "clkbuf_eco_[incr ::hde_eco_buffers]"
      set buffer [odb::dbInst_create $block $master $name]
      set leaf [odb::dbNet_create $block "${name}_net"]
      $leaf setSigType CLOCK
      $clock_pin disconnect
      $clock_pin connect $leaf
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $leaf
      set box [$inst getBBox]
      $buffer setLocation [$box xMax] [$box yMin]
      $buffer setPlacementStatus PLACED
      incr added
    }
  }
  global_connect
  puts "ECO: $added registers on [dict size $slow_nets] clock nets given a clock buffer of their own (bound $bound ns)"
}

# Clock nets whose driver has more loads than the kit's fanout limit of 8 (the tree builder left 16 on the TAP
# clock's root at the top): the loads are split in groups of at most 8, by place, each behind its own clock buffer
proc ::hde_split_clock_fanout {block limit} {
  set db [ord::get_db]
  set master [$db findMaster sg13g2_buf_8]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] <= $limit || [llength [$net getBTerms]] > 0} {
      continue
    }
    # Sort the loads by place and cut them into groups
    set placed {}
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      lappend placed [list $iterm [expr {[$box xMin] / 10000}] [$box yMin]]
    }
    set placed [lsort -integer -index 2 [lsort -integer -index 1 $placed]]
    set groups [expr {int(ceil([llength $loads] / double($limit)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set g 0} {$g < $groups} {incr g} {
      set members [lrange $placed [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
      if {$members eq ""} {
        continue
      }
      set name "clkbuf_eco_[incr ::hde_eco_buffers]"
      set buffer [odb::dbInst_create $block $master $name]
      set leaf [odb::dbNet_create $block "${name}_net"]
      $leaf setSigType CLOCK
      set sx 0
      set sy 0
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $leaf
        set box [[$iterm getInst] getBBox]
        incr sx [$box xMin]
        incr sy [$box yMin]
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $leaf
      $buffer setLocation [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]
      $buffer setPlacementStatus PLACED
    }
    puts "ECO: [$net getName] drove [llength $loads] clock loads; now $groups clock buffers"
    incr split
  }
  global_connect
  puts "ECO: $split clock nets split to at most $limit loads"
}

# Decap added where a 50 um square of rows, anchored at the core's lower-left corner, holds less than ECO_DECAP_PCT
# percent of its standard cells' area in decap (the target is 3%): the top's fixed decap, one cell in every row at a
# set pitch, left 54 squares short where repair and the return buffers packed the rows. The new cells start spread
# over the square and the legalizer, with every other cell held, puts them on free sites nearby.
proc ::hde_top_up_decap {block percent} {
  set db [ord::get_db]
  set master [$db findMaster sg13g2_decap_8]
  set core [$block getCoreArea]
  set square [expr {50 * [$block getDefUnits]}]
  array set cells {}
  array set decap {}
  array set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set i [expr {([$box xMin] - [$core xMin]) / $square}]
    set j [expr {([$box yMin] - [$core yMin]) / $square}]
    set rows($i,$j) 1
  }
  foreach inst [$block getInsts] {
    set m [$inst getMaster]
    set name [$m getName]
    if {[$m isBlock] || [string match sg13g2_fill_* $name]} {
      continue
    }
    # Each square takes the part of the cell that lies in it
    set box [$inst getBBox]
    for {set i [expr {([$box xMin] - [$core xMin]) / $square}]} {[$core xMin] + $i * $square < [$box xMax]} {incr i} {
      set dx [expr {min([$box xMax], [$core xMin] + ($i + 1) * $square) - max([$box xMin], [$core xMin] + $i * $square)}]
      for {set j [expr {([$box yMin] - [$core yMin]) / $square}]} {[$core yMin] + $j * $square < [$box yMax]} {incr j} {
        set dy [expr {min([$box yMax], [$core yMin] + ($j + 1) * $square) - max([$box yMin], [$core yMin] + $j * $square)}]
        if {$dx <= 0 || $dy <= 0} {
          continue
        }
        set area [expr {double($dx) * $dy}]
        if {[string match sg13g2_decap_* $name]} {
          set decap($i,$j) [expr {[info exists decap($i,$j)] ? $decap($i,$j) + $area : $area}]
        } else {
          set cells($i,$j) [expr {[info exists cells($i,$j)] ? $cells($i,$j) + $area : $area}]
        }
      }
    }
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
  set added 0
  set short 0
  foreach key [array names cells] {
    set have [expr {[info exists decap($key)] ? $decap($key) : 0.0}]
    set need [expr {$percent / 100.0 * $cells($key) - $have}]
    if {$need <= 0} {
      continue
    }
    incr short
    lassign [split $key ,] i j
    set count [expr {int(ceil($need / $cell_area))}]
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master "eco_decap_[incr ::hde_eco_buffers]"]
      set x [expr {[$core xMin] + $i * $square + ($k + 1) * $square / ($count + 1)}]
      set y [expr {[$core yMin] + $j * $square + (($k * 7) % 10 + 1) * $square / 12}]
      $inst setLocation [expr {min($x, [$core xMax] - [$master getWidth])}] [expr {min($y, [$core yMax] - [$master getHeight])}]
      $inst setPlacementStatus PLACED
      incr added
    }
  }
  global_connect
  puts "ECO: $short squares under $percent% decap, $added sg13g2_decap_8 added"
}

# Nets whose SRAM input pins are over the bound, for hde_strengthen_drivers
proc ::hde_macro_slew_nets {block bound} {
  set nets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        set pin [get_pins -quiet [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
      }
      if {$pin eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $bound && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  puts "ECO: [llength $nets] nets over $bound ns at an SRAM input"
  return $nets
}

# Nets that an SRAM output drives with more than the bound (pF, any corner loaded): sign-off's slow corner takes
# 1.12 times the extracted capacitance, which the flow's extraction does not, so the bound sits below the SRAM's own
# limit (ECO_MACRO_CAP, default 0.055 pF against 0.064 pF)
proc ::hde_macro_output_nets {block bound} {
  set nets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        set pin [get_pins -quiet [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
      }
      if {$pin eq ""} {
        error "no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
      }
      set sta_net [get_nets -of_objects $pin]
      sta::redirect_string_begin
      set failed [catch {report_net -digits 4 [get_full_name $sta_net]} message]
      set text [sta::redirect_string_end]
      if {$failed} {
        error "report_net [get_full_name $sta_net]: $message"
      }
      if {![regexp {Total capacitance: ([-0-9.e]+)(?:-([-0-9.e]+))?} $text -> low high]} {
        error "no total capacitance for [$net getName] in: $text"
      }
      set cap [expr {$high eq "" ? $low : max($low, $high)}]
      if {$cap > $bound && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  puts "ECO: [llength $nets] nets over $bound pF at an SRAM output"
  return $nets
}

# Nets on the worst setup paths whose driver's slew is over the bound (ns), for hde_strengthen_drivers: the
# fourth pass's top ended 0.43 ns short on the scheduler's table read into bc_data, through placement's buffers of
# one and two drive (up to 227 fF at 0.73 ns of slew) and a four-input NAND at 1.43 ns, which repair_timing's moves
# left as they were. Up to ECO_PATH_COUNT paths (default 300) with less than ECO_PATH_SLACK (ns, default the setup
# margin) are read; clock nets are left to the tree.
proc ::hde_slow_path_nets {block bound slack count} {
  set nets {}
  set paths 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
                      -slack_max $slack] {
    incr paths
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $bound} {
        continue
      }
      set name [get_full_name $pin]
      set cut [string last / $name]
      if {$cut < 0} {
        continue
      }
      set cell [string range $name 0 [expr {$cut - 1}]]
      set inst [$block findInst [string map {[ \\[ ] \\]} $cell]]
      if {$inst eq "NULL"} {
        set inst [$block findInst $cell]
      }
      if {$inst eq "NULL"} {
        error "no cell $cell of $name on a setup path"
      }
      set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
      if {$iterm eq "NULL"} {
        error "no pin $name on a setup path"
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [lsearch -exact $nets $net] >= 0} {
        continue
      }
      set clocked 0
      foreach load [$net getITerms] {
        if {[[$load getMTerm] getSigType] eq "CLOCK" || [[$load getMTerm] getName] in {CLK GATE}} {
          set clocked 1
        }
      }
      if {!$clocked} {
        lappend nets $net
      }
    }
  }
  puts "ECO: [llength $nets] nets over $bound ns of slew on $paths setup paths under $slack ns"
  return $nets
}

# Gate pins that the antenna check still finds after detailed routing, from its report
proc ::hde_antenna_pins {report} {
  set pins {}
  set pin ""
  set fh [open $report]
  foreach line [split [read $fh] "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {$pin ne "" && [string match *VIOLATED* $line] && [lsearch -exact $pins $pin] < 0} {
      lappend pins $pin
    }
  }
  close $fh
  return $pins
}

# An antenna diode beside each of those pins, joined to the pin's net
proc ::hde_add_diodes {block pins} {
  set db [ord::get_db]
  set master [$db findMaster sg13g2_antennanp]
  set added 0
  foreach name $pins {
    set cut [string last / $name]
    set cell [string range $name 0 [expr {$cut - 1}]]
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $cell]]
    }
    if {$inst eq "NULL"} {
      error "no cell $cell of antenna pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "no pin $name in the antenna report"
    }
    set diode [odb::dbInst_create $block $master "eco_diode_[incr ::hde_eco_buffers]"]
    [$diode findITerm A] connect [$iterm getNet]
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "hde_lane"} {
      # A lane's pin: at the pin on the lane's edge, for the legalizer to take out of the lane (beside the lane's
      # lower right corner, as for other cells, it would stand far from the pin)
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "no place for the pin $name in the antenna report"
      }
      $diode setLocation $x $y
    } else {
      $diode setLocation [$box xMax] [$box yMin]
    }
    $diode setPlacementStatus PLACED
    incr added
  }
  global_connect
  puts "ECO: $added antenna diodes added"
  return $added
}

# Every signal wire destroyed, and the level routed again: global routing, antenna repair on the global routes (as
# in the flow's own step; repaired after detailed routing, the next detailed routing stopped in pin access without
# a message), detailed routing. Routing only the changed nets, with incremental global routing, stopped the detailed
# router on a non-orthogonal wire (DRT-1010).
proc ::hde_route_all {block} {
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
  # ECO_GRT_ANTENNAS=0 leaves antennas to the diode round after detailed routing
  if {![info exists ::env(ECO_GRT_ANTENNAS)] || $::env(ECO_GRT_ANTENNAS)} {
    # ECO_ANTENNA_MARGIN (percent) tightens the ratios on the global routes: detailed routing then left 10 to 15
    # nets over them in the lane, each round on other nets
    set margin [expr {[info exists ::env(ECO_ANTENNA_MARGIN)] ? $::env(ECO_ANTENNA_MARGIN) : 0}]
    # Lock every placed cell so that the repair's own legalization places only its diodes. The kit's decap cells are
    # of class CORE SPACER, so the legalizer took them for fillers (DPL-0037) and legalized all 14,944 movable cells
    # of the top, and the rerouting that followed stopped on congestion (GRT-0232).
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    # The repair routes its nets again incrementally, with the level's congestion allowance: without it, two tops
    # built from the same commit (at six and at eight threads) stopped on GRT-0232 while the repair rerouted the
    # nets of its diodes, where the sixth pass's top had passed
    set repair_args [list -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT) -ratio_margin $margin]
    if {"-allow_congestion" in $::env(GLOBAL_ROUTE_ARGS)} {
      lappend repair_args -allow_congestion
    }
    repair_antennas {*}$repair_args
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1]
  if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route {*}$route_args
}

# The changed nets routed again around the wires of the others (ECO_ROUTE=changed). Routing every net again left the
# top's global router free to send nets that the repair never touched round both channels: on one top, the map
# relay's clock net went from 1,951 to 6,694 um and a relay hop missed hold by 1.7 ns at the fast corner. Global
# routing runs over every net, since on that top the incremental mode ran over 25 minutes on 1,326 changed nets
# without ending, but only the nets without wires take its routes into detailed routing. On a net that the detailed
# router names in an error (DRT-1010, a non-orthogonal wire), the net's wires are taken off and the routing runs
# again, up to ten times.
proc ::hde_route_changed {block before} {
  set changed 0
  dict for {name pins} [::hde_net_signatures $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  puts "ECO: $changed nets routed again, the others keep their wires"
  source $::env(FASTROUTE_TCL)
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1]
  if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  set attempts 10
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} {
      return
    }
    puts "ECO: detailed routing stopped: $message"
    flush stdout
    # The error returns its code only, and the router names the nets in the log
    set fh [open $::env(LOG_DIR)/5_4_eco.log]
    set names [regexp -all -inline -line {^\[ERROR DRT-1010\] .* on net (\S+)$} [read $fh]]
    close $fh
    set freed 0
    foreach {line name} $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
        odb::dbWire_destroy [$net getWire]
        puts "ECO: wires of [$net getName] taken off"
        incr freed
      }
    }
    if {$freed == 0} {
      error "ECO: detailed routing failed: $message"
    }
  }
  error "ECO: detailed routing failed $attempts times"
}

set ::hde_eco_buffers 0
set ::hde_clock_slew [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 0.15}]
set ::hde_macro_slew [expr {[info exists ::env(ECO_MACRO_SLEW)] ? $::env(ECO_MACRO_SLEW) : 0.476}]
set ::hde_macro_cap [expr {[info exists ::env(ECO_MACRO_CAP)] ? $::env(ECO_MACRO_CAP) : 0.055}]
# ECO_FREE_PORTS: pairs of port and value, as the flow's SDC holds them
set ::hde_free_ports [expr {[info exists ::env(ECO_FREE_PORTS)] ? $::env(ECO_FREE_PORTS) : {}}]
# ECO_PATH_SLEW (ns): drivers over it on the worst setup paths are strengthened (hde_slow_path_nets); unset, none
set ::hde_path_slew [expr {[info exists ::env(ECO_PATH_SLEW)] ? $::env(ECO_PATH_SLEW) : ""}]
set ::hde_path_slack [expr {[info exists ::env(ECO_PATH_SLACK)] ? $::env(ECO_PATH_SLACK) : \
  ([info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0)}]
set ::hde_path_count [expr {[info exists ::env(ECO_PATH_COUNT)] ? $::env(ECO_PATH_COUNT) : 300}]
set ::hde_decap_pct [expr {[info exists ::env(ECO_DECAP_PCT)] ? $::env(ECO_DECAP_PCT) : 3.5}]
set antenna_rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 1}]

set passes [expr {[info exists ::env(ECO_PASSES)] ? $::env(ECO_PASSES) : 1}]
# A second pass that keeps wires started its detailed routing from 2,726 mm of wire where the first had left 1,846 mm,
# and stood at 194 shorts after 17 iterations, so the two do not go together
if {$::hde_route_mode eq "changed" && $passes > 1} {
  error "ECO: ECO_ROUTE=changed takes one pass, not $passes"
}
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
  if {$::hde_route_mode eq "changed"} {
    set before [::hde_net_signatures $block]
  }
  # ECO_CLOCK_TCL: the level's own change to its clock trees on the extracted routes, on the first pass before the
  # repairs; the nets that it changes are routed with the repair's (the top: flow/hde_top/eco_relay_clock.tcl)
  if {$pass == 1 && [info exists ::env(ECO_CLOCK_TCL)] && $::env(ECO_CLOCK_TCL) ne ""} {
    source $::env(ECO_CLOCK_TCL)
    puts "ECO pass $pass, after the clock change:"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
  }
  ::hde_buffer_ports $block
  ::hde_split_clock_fanout $block 8
  ::hde_clock_pins $block $::hde_clock_slew
  # repair_timing alone stopped on signal 11 in this session; after repair_design it runs
  set path_nets {}
  if {$::hde_path_slew ne ""} {
    set path_nets [::hde_slow_path_nets $block $::hde_path_slew $::hde_path_slack $::hde_path_count]
  }
  ::hde_strengthen_drivers $block [concat [::hde_macro_slew_nets $block $::hde_macro_slew] \
    [::hde_macro_output_nets $block $::hde_macro_cap]] $path_nets
  # Inputs held by case analysis in the flow's SDC (ECO_FREE_PORTS) are static but still drive their loads: repair
  # leaves a constant net unbuffered, and the third pass's top left test_mode's 94 loads across the die at 5.694 ns
  # of slew at sign-off. Their case analysis is lifted for the repair of slew and load, and set again for timing.
  foreach {port value} $::hde_free_ports {
    unset_case_analysis [get_ports $port]
  }
  repair_design_helper
  foreach {port value} $::hde_free_ports {
    set_case_analysis $value [get_ports $port]
  }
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
  # The repairs split nets at the lanes' edges away from the diodes that the top put there before routing
  ::hde_edge_diodes $block eco_edge_diode

  ::hde_top_up_decap $block $::hde_decap_pct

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

  # Route the whole level again on the repaired netlist
  set after [::hde_net_signatures $block]
  set changed 0
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      incr changed
    }
  }
  if {$::hde_route_mode eq "changed"} {
    puts "ECO pass $pass: $changed nets changed"
    ::hde_route_changed $block $before
  } else {
    puts "ECO pass $pass: $changed nets changed; every net is routed again"
    ::hde_route_all $block
  }
  set report $::env(REPORTS_DIR)/eco_antennas.log
  check_antennas -report_file $report
  # On the last round, gate pins still over an antenna ratio get a diode, and the level is routed once more
  if {$pass == $passes} {
    for {set round 1} {$round <= $antenna_rounds} {incr round} {
      set pins [::hde_antenna_pins $report]
      puts "ECO antenna round $round: [llength $pins] gate pins over an antenna ratio after detailed routing"
      if {$pins eq ""} {
        break
      }
      file copy -force $report $::env(REPORTS_DIR)/eco_antennas_$round.log
      set locked {}
      foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus LOCKED
          lappend locked $inst
        }
      }
      if {$::hde_route_mode eq "changed"} {
        set before [::hde_net_signatures $block]
      }
      ::hde_add_diodes $block $pins
      # The diodes add cell area after the decap top-up: the fourth pass's top left one square at 2.72%
      ::hde_top_up_decap $block $::hde_decap_pct
      detailed_placement
      foreach inst $locked {
        $inst setPlacementStatus PLACED
      }
      check_placement -verbose
      if {$::hde_route_mode eq "changed"} {
        ::hde_route_changed $block $before
      } else {
        ::hde_route_all $block
      }
      check_antennas -report_file $report
    }
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

# Written before the last extraction, which drops the router's patches (the Metal4 minimum-area ones among them)
orfs_write_db $results/5_route.odb
::hde_extract 1
puts "ECO, after repair:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators
file delete $results/eco.spef
