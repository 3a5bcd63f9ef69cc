# The map input stage's port registers to the mean clock arrival, on the routed wires
#
# Sign-off holds the registers on port paths within 0.5 ns of the mean clock arrival at clk's registers, at every
# corner, and counts the port budgets from that mean. balance_clocks.tcl brings the map relay's tree, which clocks
# the input stage, to the registers' mean on placement estimates. On b781e9d's routed top the input stage's 52
# registers came out 0.18 ns before their estimate and the registers' tree 0.2 ns after its own: sign-off read the
# input stage 0.539 ns before the mean (3.126 against 3.665 ns at the slow corner) and s_map_tvalid 0.063 ns short of
# setup. Here, on the extracted routes and before the repair stage's repairs, delay cells go in front of the relay
# tree's root until the earliest input stage register is at most ECO_INPUT_SKEW (ns, default 0.2) before the mean
# arrival at the slow corner, the mean taken as sign-off takes it (/opt/signoff/sdc.tcl). The chain delays the whole
# relay tree, so the relay's own skews (relay stage 0's check bits among them) and its hops keep their timing; the
# paths into and out of the relay's far end shift with it, and the repair that follows mends their hold.
# eco.tcl sources this file on its first pass, after its first extraction, and routes the nets that it changes.

if {[info commands ::clock_arrival::measure] eq ""} {
  error "ECO relay clock: no ::clock_arrival::measure; the stage's constraints (ECO_SDC) must source /opt/signoff/sdc.tcl"
}
set ::hde_input_skew [expr {[info exists ::env(ECO_INPUT_SKEW)] ? $::env(ECO_INPUT_SKEW) * 1e-9 : 0.2e-9}]

# The mean slow-corner arrival at clk's registers, and the earliest of the input stage's registers with its name
proc ::hde_input_stage_offset {} {
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict exists $means slow]} {
    error "ECO relay clock: no slow-corner mean arrival of clk (corners [dict keys $means])"
  }
  set mean [dict get $means slow]
  set earliest ""
  set count 0
  dict for {pin corners} $pins {
    if {![string match u_map_input.* [get_full_name [$pin instance]]]} {
      continue
    }
    if {![dict exists $corners slow]} {
      error "ECO relay clock: no slow-corner arrival at [get_full_name $pin]"
    }
    incr count
    set time [dict get $corners slow]
    if {$earliest eq "" || $time < [lindex $earliest 0]} {
      set earliest [list $time [get_full_name $pin]]
    }
  }
  if {$count == 0} {
    error "ECO relay clock: no register of u_map_input among clk's registers"
  }
  return [list $mean {*}$earliest $count]
}

# The chain, in a procedure of its own so that the stage's variables stay as they are
proc ::hde_relay_clock {block} {
  set relay_root [$block findInst clk_relay_root]
  if {$relay_root eq "NULL"} {
    error "ECO relay clock: no clk_relay_root"
  }
  set root_pin [$relay_root findITerm A]
  set chain_masters [lmap name {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} {[ord::get_db] findMaster $name}]
  lassign [::hde_input_stage_offset] mean earliest pin count
  puts [format "ECO relay clock: mean arrival %.3f ns; %d input stage registers, the earliest %s at %.3f ns, %.3f ns before it" \
    [expr {$mean * 1e9}] $count $pin [expr {$earliest * 1e9}] [expr {($mean - $earliest) * 1e9}]]
  set cells 0
  while {$mean - $earliest > $::hde_input_skew} {
    if {[llength $chain_masters] == 0} {
      error "ECO relay clock: no delay cell is fine enough to bring the input stage within [expr {$::hde_input_skew * 1e9}] ns"
    }
    set master [lindex $chain_masters 0]
    # The new cell goes between the root's input net and the root, beside the root but east of the vertical channel
    # (between lanes 0 and 1), whose foot the root stands at. Legalization may still move it into the channel, which
    # holds no logic but repeaters: its name is one of a balance chain's, which the layout check counts as a repeater
    # (scripts/check_layout.tcl); on 885306c's run both cells came to lie in the channel under other names.
    set net [$root_pin getNet]
    set root_box [$relay_root getBBox]
    set east_lane [$block findInst u_lane1]
    if {$east_lane eq "NULL"} {
      error "ECO relay clock: no u_lane1 to find the vertical channel by"
    }
    set channel_east [[$east_lane getBBox] xMin]
    set x [expr {max([$root_box xMin], $channel_east + 10 * [$block getDbUnitsPerMicron])}]
    set y [$root_box yMin]
    set name "clk_relay_eco_balance_$cells"
    set delay [odb::dbInst_create $block $master $name]
    set chain_net [odb::dbNet_create $block "${name}_net"]
    $chain_net setSigType CLOCK
    $root_pin disconnect
    $root_pin connect $chain_net
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $chain_net
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    ::hde_extract
    set was [expr {$mean - $earliest}]
    lassign [::hde_input_stage_offset] mean earliest pin count
    set now [expr {$mean - $earliest}]
    if {$now >= $was} {
      error "ECO relay clock: [$master getName] in front of the relay's root did not bring the input stage later"
    }
    if {$now < $::hde_input_skew - 0.15e-9 && [llength $chain_masters] > 1} {
      # Past the bound by more than a finer cell's step: the cell comes out again, and the next finer one is tried
      puts [format "ECO relay clock: %s in front of the relay's root took the earliest input stage register %.3f ns past the bound; taken out again" \
        [$master getName] [expr {($::hde_input_skew - $now) * 1e9}]]
      [$delay findITerm A] disconnect
      [$delay findITerm X] disconnect
      $root_pin disconnect
      $root_pin connect $net
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $chain_net
      ::hde_extract
      lassign [::hde_input_stage_offset] mean earliest pin count
      set chain_masters [lrange $chain_masters 1 end]
      continue
    }
    # A new cell is no repair buffer: the stage's sizing of its new buffers leaves it as it is
    dict set ::existing $name 1
    incr cells
    puts [format "ECO relay clock: %s in front of the relay's root; the earliest input stage register %s at %.3f ns, %.3f ns before the mean of %.3f ns" \
      [$master getName] $pin [expr {$earliest * 1e9}] [expr {$now * 1e9}] [expr {$mean * 1e9}]]
    if {$cells > 8} {
      error "ECO relay clock: the chain does not converge after $cells cells"
    }
  }
  puts "ECO relay clock: $cells delay cells in front of the relay's root"
}
::hde_relay_clock $block
