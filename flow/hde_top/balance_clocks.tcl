# Balance the top's clock trees against the lanes, after the clock tree
#
# The lanes' registers sit each lane's insertion delay behind its clock pin. clock_roots.tcl gave the lanes' clock
# pins and the top's registers separate roots at the clk port, so the tree builder built two trees. Here the mean
# arrival at the lanes' registers (the arrival at each lane's clock pin plus the lane's insertion delay, midway
# between the shortest and longest clock path of the lane's slow view) is the target, and a chain of delay cells
# between the port and one root brings the other tree's registers to it, at the slow corner:
# - clk: the chain goes in front of the registers' root if they are early, or in front of the lanes' root if late.
# - reg_clk: clk and reg_clk come from one source, edge aligned, and paths between them are timed; its tree serves
#   only the register block and is far shorter, so its chain goes at its port.
# A chain is common to every register behind it and adds no skew. The chains are legalized with the repair that
# follows. The flow sources this file inside a procedure, so what the procedures below read is global.

set block [ord::get_db_block]
set db [ord::get_db]
set ::hde_macros [::clock_arrival::macros]

# Estimate clock wires as the router builds them
# The platform's clock wire, 2.49 ohm/um, is Metal2's, while the trees' long nets route on Metal3 to Metal5. With it
# the map relay's registers, whose tree runs the length of the strip, read 4.27 ns here and 3.61 ns on the routed
# wires of 936e7bc's top, and sign-off found the input stage's port registers 0.63 ns before the mean arrival (at
# most 0.5). The mean of Metal3, Metal4 and Metal5 put the same tree at 3.67 ns, and the registers' root within 0.09 ns
# of its routed arrival.
set_wire_rc -clock -resistance 9.5E-04 -capacitance 1.45E-04

# Mean slow-corner latency of a clock's registers, the lanes, the SRAMs and the spare flops left out
proc ::hde_mean_latency {clock} {
  set latencies [::clock_arrival::latencies $::hde_macros]
  if {![dict exists $latencies $clock]} {
    error "no register latencies for $clock"
  }
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get $latencies $clock] {
    # The spare flops lie on no timing path and have a tree of their own, and the map relay's tree is balanced to
    # the others' mean after them
    if {[string match spare_* [get_full_name [$pin instance]]] ||
        [regexp {^u_map_(input|relay[0-3])\.} [get_full_name [$pin instance]]]} {
      continue
    }
    if {[dict exists $corners slow]} {
      set sum [expr {$sum + [dict get $corners slow]}]
      incr count
    }
  }
  if {$count == 0} {
    error "no slow-corner latencies for $clock"
  }
  return [expr {$sum / $count}]
}

# The lane's insertion delay from its slow view: midway between the shortest and longest clock tree path
proc ::hde_lane_insertion {} {
  set view ""
  foreach lib $::env(ADDITIONAL_SLOW_LIBS) {
    if {[string match *hde_lane_slow.lib $lib]} {
      set view $lib
    }
  }
  if {$view eq ""} {
    error "no slow view of hde_lane in ADDITIONAL_SLOW_LIBS"
  }
  set file [open $view]
  set text [read $file]
  close $file
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    # \x7b and \x7d are the braces of the Liberty groups
    set pattern "timing_type : $type;\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\"(\[0-9.\]+)\"\\);\\s*\\x7d"
    append pattern "\\s*cell_fall\\(scalar\\) \\x7b\\s*values\\(\"(\[0-9.\]+)\"\\);"
    set found [regexp -all -inline $pattern $text]
    if {[llength $found] == 0} {
      error "no $type in $view"
    }
    foreach {match rise fall} $found {
      lappend values $rise $fall
    }
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [expr {($low + $high) / 2 * 1e-9}]
}

# Slow-corner arrival at one lane's clock pin
proc ::hde_lane_arrival {lane} {
  # Bring the arrival times up to date before the paths are read
  sta::worst_slack_cmd max
  set pin [sta::find_pin $lane/clk]
  if {$pin eq "NULL"} {
    error "no clock pin on $lane"
  }
  set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  if {![dict exists $found {clk slow rise}]} {
    error "no slow-corner clk arrival at $lane/clk"
  }
  return [dict get $found {clk slow rise}]
}

# Mean slow-corner arrival at the lanes' registers
proc ::hde_lane_target {} {
  set insertion [::hde_lane_insertion]
  set sum 0.0
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    set sum [expr {$sum + [::hde_lane_arrival $lane] + $insertion}]
  }
  return [expr {$sum / 4}]
}

# Put delay cells between a net and the given loads, one at a time, until measure reaches target: the coarsest
# cell first, and a finer one once the coarser would overshoot by more than a finer step
set ::hde_chain_masters [lmap name {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} {$db findMaster $name}]
proc ::hde_chain {block name net keep measure target} {
  set now [{*}$measure]
  set cells 0
  set masters $::hde_chain_masters
  while {$now < $target && [llength $masters] > 0} {
    set master [lindex $masters 0]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getName] ni $keep && ![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0} {
      error "no loads on [$net getName] for the $name chain"
    }
    set first [lindex $loads 0]
    set delay [odb::dbInst_create $block $master "${name}_$cells"]
    set chain_net [odb::dbNet_create $block "${name}_${cells}_net"]
    $chain_net setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $chain_net
    }
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $chain_net
    # At the first load's pin, or its cell's corner where the pin has no shape
    lassign [$first getAvgXY] found x y
    if {!$found} {
      set box [[$first getInst] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    estimate_parasitics -placement
    set before $now
    set now [{*}$measure]
    set step [expr {$now - $before}]
    if {$step <= 0} {
      error "the $name delay chain does not converge after $cells cells"
    }
    if {$now > $target + 0.05e-9 && [llength $masters] > 1} {
      # Overshot: take the cell out again and go on with the next finer one
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
      }
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $chain_net
      estimate_parasitics -placement
      set now $before
      set masters [lrange $masters 1 end]
      continue
    }
    incr cells
    if {$cells > 40} {
      error "the $name delay chain does not converge after $cells cells"
    }
  }
  return [list $cells $now]
}

# The clock sinks below a load of a clock net: registers, clock gates and macro clock pins, as inst/pin names
proc ::hde_sinks_below {iterm} {
  set inst [$iterm getInst]
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master_name] || [string match sg13g2_dlygate* $master_name]} {
    set sinks {}
    set out [[$inst findITerm X] getNet]
    if {$out ne "NULL"} {
      foreach load [$out getITerms] {
        if {![$load isOutputSignal]} {
          lappend sinks {*}[::hde_sinks_below $load]
        }
      }
    }
    return $sinks
  }
  return [list "[$inst getName]/[[$iterm getMTerm] getName]"]
}

# Mean slow-corner arrival at a list of clock pins
proc ::hde_pins_mean {pins} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach name $pins {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "no pin $name"
    }
    set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
    dict for {key time} $found {
      if {[lindex $key 1] eq "slow"} {
        set sum [expr {$sum + $time}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "no slow-corner arrival at [lindex $pins 0] and the rest"
  }
  return [expr {$sum / $count}]
}

# Balance the branches at the top of a tree: below the first net with more than one load, each branch (a buffer,
# or all macro clock pins together) that is early by more than the tolerance gets a chain in front of it, up to
# the latest branch; then the same one level further down
proc ::hde_balance_branches {block net levels tolerance} {
  while 1 {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      return
    }
    set net [[$inst findITerm X] getNet]
  }
  if {[llength $loads] < 2} {
    return
  }
  set branches [dict create]
  foreach iterm $loads {
    set inst [$iterm getInst]
    set key [expr {[[$inst getMaster] isBlock] ? "macros" : [$inst getName]}]
    dict lappend branches $key {*}[::hde_sinks_below $iterm]
  }
  set means [dict map {key pins} $branches {::hde_pins_mean $pins}]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  dict for {key mean} $means {
    if {$latest - $mean <= $tolerance} {
      continue
    }
    set pins [dict get $branches $key]
    if {$key eq "macros"} {
      set keep [dict keys [dict remove $branches macros]]
    } else {
      set keep [lmap iterm $loads {expr {[[$iterm getInst] getName] eq $key ? [continue] : [[$iterm getInst] getName]}}]
    }
    set name "[string map {. _ [ _ ] _ / _} [$net getName]]_[string map {. _ [ _ ] _} $key]_balance"
    lassign [::hde_chain $block $name $net $keep [list ::hde_pins_mean $pins] $latest] cells now
    puts [format "Clock balance: branch %s of %s from %.3f to %.3f ns with %d cells (latest %.3f)" $key \
      [$net getName] [expr {$mean * 1e9}] [expr {$now * 1e9}] $cells [expr {$latest * 1e9}]]
  }
  if {$levels > 1} {
    foreach key [dict keys $branches] {
      if {$key ne "macros"} {
        ::hde_balance_branches $block [[[$block findInst $key] findITerm X] getNet] [expr {$levels - 1}] $tolerance
      }
    }
  }
}

estimate_parasitics -placement
set port_net [[$block findBTerm clk] getNet]
set lanes_root [$block findInst clk_lanes_root]
set registers_root [$block findInst clk_registers_root]
if {$lanes_root eq "NULL" || $registers_root eq "NULL"} {
  error "clock_roots.tcl made no clk roots"
}
# The lanes among themselves: a lane whose clock pin is more than 0.1 ns early gets delay cells in front of its pin
set arrivals [dict create]
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  dict set arrivals $lane [::hde_lane_arrival $lane]
}
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
dict for {lane arrival} $arrivals {
  puts [format "Clock balance: %s clock pin at %.3f ns" $lane [expr {$arrival * 1e9}]]
  if {$latest - $arrival <= 0.1e-9} {
    continue
  }
  set pin_net [[[$block findInst $lane] findITerm clk] getNet]
  set others {}
  foreach iterm [$pin_net getITerms] {
    if {[[$iterm getInst] getName] ne $lane} {
      lappend others [[$iterm getInst] getName]
    }
  }
  lassign [::hde_chain $block ${lane}_clock_balance $pin_net $others [list ::hde_lane_arrival $lane] $latest] cells now
  puts [format "Clock balance: %d delay cells at %s/clk, now at %.3f ns" $cells $lane [expr {$now * 1e9}]]
}

# The registers' tree and its macro clock pins among themselves, three levels down, to 0.1 ns
::hde_balance_branches $block [[$registers_root findITerm X] getNet] 3 0.1e-9

set target [::hde_lane_target]
set registers [::hde_mean_latency clk]
puts [format "Clock balance: lanes' registers at %.3f ns, clk registers at %.3f ns (lane insertion %.3f ns)" \
  [expr {$target * 1e9}] [expr {$registers * 1e9}] [expr {[::hde_lane_insertion] * 1e9}]]
# The chain goes right in front of the root's input: the tree builder may have put a buffer on the port's net that
# drives both roots, and a chain in front of that delayed the lanes as much as the registers (flat timing then read
# hold -0.57 ns from the broadcast registers into the lanes)
proc ::hde_root_input {root} {
  set net [[$root findITerm A] getNet]
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $root} {
      lappend others [[$iterm getInst] getName]
    }
  }
  return [list $net $others]
}
if {$registers < $target} {
  lassign [::hde_root_input $registers_root] root_net others
  lassign [::hde_chain $block clk_registers_balance $root_net $others {::hde_mean_latency clk} $target] \
    cells registers
  puts [format "Clock balance: %d delay cells at the clk registers' root, clk registers now at %.3f ns" $cells \
    [expr {$registers * 1e9}]]
} else {
  lassign [::hde_root_input $lanes_root] root_net others
  lassign [::hde_chain $block clk_lanes_balance $root_net $others {::hde_lane_target} $registers] \
    cells target
  puts [format "Clock balance: %d delay cells at the lanes' root, lanes' registers now at %.3f ns" $cells \
    [expr {$target * 1e9}]]
  set target $registers
}

# The map relay's tree to the same target, at its root's input
set relay_root [$block findInst clk_relay_root]
if {$relay_root eq "NULL"} {
  error "clock_roots.tcl made no map relay root"
}
set ::hde_relay_pins [::hde_sinks_below [$relay_root findITerm X]]
set now [::hde_pins_mean $::hde_relay_pins]
puts [format "Clock balance: map relay registers at %.3f ns" [expr {$now * 1e9}]]
if {$now < $target} {
  lassign [::hde_root_input $relay_root] root_net others
  lassign [::hde_chain $block clk_relay_balance $root_net $others [list ::hde_pins_mean $::hde_relay_pins] $target] \
    cells now
  puts [format "Clock balance: %d delay cells at the map relay's root, its registers now at %.3f ns" $cells \
    [expr {$now * 1e9}]]
}

# Useful skew at relay stage 0's check bits
# The map input stage's residue encoders take most of a core period (about 8.2 ns of logic on 1ab2229's routed top)
# between the input stage's sample registers and relay stage 0's check-bit registers, and the relay's tree clocked
# relay stage 0 about 0.33 ns before the input stage there. Relay stage 0's outputs had 4.82 ns of setup slack into
# relay stage 1 on the same top. The check-bit registers (bits 16*i+12 to 16*i+15 of the stage's word) therefore
# get delay cells in front of their clock pins, on each leaf net of the relay's tree that serves them, up to
# 0.6 ns after the mean arrival at the input stage's sample registers. The data bits and the rest of the
# stage keep their clock. Register names carry their brackets escaped in the database. The repair that follows mends any hold path that the later clock shortens.
set ::hde_relay0_check_skew 0.6e-9
set launch_pins {}
set check_by_net [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  # Registers only: each register's reset-pin tie cell carries its name too
  if {[$inst findITerm CLK] eq "NULL"} {
    continue
  }
  if {[regexp {^u_map_input\.samples_q\\?\[} $name]} {
    lappend launch_pins "$name/CLK"
  } elseif {[regexp {^u_map_relay0\.out_word\\?\[([0-9]+)\\?\]} $name -> bit] && $bit % 16 >= 12} {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      error "relay stage 0's check-bit register $name has no clock net"
    }
    dict lappend check_by_net $clock_net $name
  }
}
set check_count [llength [concat {*}[dict values $check_by_net]]]
if {[llength $launch_pins] != 48 || $check_count != 16} {
  error "useful skew at relay stage 0: [llength $launch_pins] sample registers and $check_count check-bit registers\
    found, where 48 and 16 are expected"
}
set launch [::hde_pins_mean $launch_pins]
set check_target [expr {$launch + $::hde_relay0_check_skew}]
puts [format "Clock balance: input stage's sample registers at %.3f ns, relay stage 0's check bits to %.3f ns" \
  [expr {$launch * 1e9}] [expr {$check_target * 1e9}]]
dict for {net checks} $check_by_net {
  set net_name [$net getName]
  set keep {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {$name ni $checks} {
      lappend keep $name
    }
  }
  set pins [lmap name $checks {expr {"$name/CLK"}}]
  set before [::hde_pins_mean $pins]
  lassign [::hde_chain $block "[string map {. _ [ _ ] _ / _} $net_name]_relay0_skew" $net $keep \
    [list ::hde_pins_mean $pins] $check_target] cells now
  puts [format "Clock balance: %d check-bit registers of relay stage 0 on %s from %.3f to %.3f ns with %d cells" \
    [llength $checks] $net_name [expr {$before * 1e9}] [expr {$now * 1e9}] $cells]
}

# reg_clk to the same target
set reg_port_net [[$block findBTerm reg_clk] getNet]
set now [::hde_mean_latency reg_clk]
puts [format "Clock balance: reg_clk registers at %.3f ns" [expr {$now * 1e9}]]
lassign [::hde_chain $block reg_clk_balance $reg_port_net {} {::hde_mean_latency reg_clk} $target] cells now
global_connect
puts [format "Clock balance: %d delay cells at the reg_clk root, reg_clk registers now at %.3f ns" $cells \
  [expr {$now * 1e9}]]
