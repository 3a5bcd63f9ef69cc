# Separate roots for the lanes' clock and the top's registers, before the clock tree
#
# Each lane's registers sit its own insertion delay behind its clock pin (about 2.2 ns at the slow corner, from the
# lane's timing view). Built as one tree, the tree builder padded some branches with chains of buffers to meet the
# lanes, and the top's registers came out 3.9 to 5.9 ns after the port, with 1,084 hold misses among them and
# 1,594 hold buffers, several of them on setup-critical paths. So the four lanes' clock pins get a net of their own,
# and the top's registers and result banks another, each behind its own root buffer at the clock port. The tree builder then builds
# two trees, and balance_clocks.tcl delays the registers' root by a chain common to all of them, which adds no skew.

set block [ord::get_db_block]
set db [ord::get_db]
set root_master [$db findMaster sg13g2_buf_16]
if {$root_master eq "NULL"} {
  error "no sg13g2_buf_16 master"
}
set port [$block findBTerm clk]
if {$port eq "NULL"} {
  error "no clk port"
}
set port_net [$port getNet]
set port_box [[lindex [$port getBPins] 0] getBBox]
set core [$block getCoreArea]
# Just inside the core above the port; the legalizer that follows the tree gives them sites
set x [expr {max([$core xMin], min([$core xMax] - [$root_master getWidth], [$port_box xMin]))}]
set y [$core yMin]

proc ::hde_root {block master name input x y} {
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

set lane_net [::hde_root $block $root_master clk_lanes_root $port_net $x $y]
set register_net [::hde_root $block $root_master clk_registers_root $port_net $x $y]
set spare_net [::hde_root $block $root_master clk_spares_root $port_net $x $y]
set relay_net [::hde_root $block $root_master clk_relay_root $port_net $x $y]

set lanes 0
set registers 0
set spares 0
set relay 0
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] in {clk_lanes_root clk_registers_root clk_spares_root clk_relay_root}} {
    continue
  }
  $iterm disconnect
  if {[[$inst getMaster] getName] eq "hde_lane"} {
    $iterm connect $lane_net
    incr lanes
  } elseif {[string match spare_* [$inst getName]]} {
    # The spare flops stand every 180 um over the whole die. On the registers' tree they stretched it across the
    # die to 5 ns of insertion and 2 ns of spread. They lie on no timing path, so their own tree need not match.
    $iterm connect $spare_net
    incr spares
  } elseif {[regexp {^u_map_(input|relay[0-3])\.} [$inst getName]]} {
    # The map input stage and the relay stand along the south strip from the west edge. On the registers' tree they
    # stretched it across the die: its trunk ran through the horizontal channel, the broadcast bus detoured, and
    # global routing overflowed by 407 where release 1.0 had none. balance_clocks.tcl brings this tree to the
    # registers' mean arrival.
    $iterm connect $relay_net
    incr relay
  } else {
    $iterm connect $register_net
    incr registers
  }
}
if {$lanes != 4} {
  error "expected four lane clock pins on clk, found $lanes"
}
if {$spares == 0} {
  error "no spare flop found on clk"
}
if {$relay == 0} {
  error "no map input or relay register found on clk"
}
global_connect
puts "Clock roots: 4 lane clock pins, $registers register clock pins, $relay map relay clock pins and $spares spare flops\
  behind their own root buffers"

# The tree builder, left to find the clock nets itself, built a tree on the port's net with the two roots as its
# sinks, and left the registers' root unconnected. So it gets the nets to build: the two roots' nets, the other
# clocks' port nets, and every clock gate's output net, which is built only when named.
set clock_nets [list clk_lanes_root_net clk_registers_root_net clk_spares_root_net clk_relay_root_net]
foreach name {reg_clk tck} {
  lappend clock_nets [[[$block findBTerm $name] getNet] getName]
}
set gates 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} {
    lappend clock_nets [$gated getName]
    incr gates
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -clk_nets [join $clock_nets " "]]
puts "Clock roots: trees on [llength $clock_nets] clock nets, $gates of them behind clock gates"
