# Antenna diodes at the lanes' edges and the input ports, before global routing
#
# The lane's abstract view carries no antenna values, so the router's antenna check cannot see the gate area that
# a net reaches inside a lane, nor count the lane's output drivers as diodes. Every net across a lane's edge
# therefore gets an sg13g2_antennanp beside the lane's input pin that it drives, and one beside each top-level
# gate input that a lane output drives. The diodes are placed at the pin or gate and legalized with the rest.

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  error "no sg13g2_antennanp master"
}
set diodes 0

proc ::hde_add_diode {block master net x y name} {
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  set inst [$block findInst $lane]
  if {$inst eq "NULL"} {
    error "lane $lane not found"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getName] eq "clk"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      # Beside the lane's input pin
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
      }
      ::hde_add_diode $block $diode_master $net $x $y "antenna_${lane}_$diodes"
      incr diodes
    } elseif {[$iterm isOutputSignal]} {
      # Beside each gate that the lane output drives
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {$load_inst eq $inst || ![$load isInputSignal] || [[$load_inst getMaster] isBlock]} {
          continue
        }
        set box [$load_inst getBBox]
        ::hde_add_diode $block $diode_master $net [$box xMin] [$box yMin] "antenna_${lane}_$diodes"
        incr diodes
      }
    }
  }
}
# Beside the first gate of each top input port, whose net runs in from the die's edge
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  foreach load [$net getITerms] {
    set load_inst [$load getInst]
    if {![$load isInputSignal] || [[$load_inst getMaster] isBlock]} {
      continue
    }
    set box [$load_inst getBBox]
    ::hde_add_diode $block $diode_master $net [$box xMin] [$box yMin] "antenna_port_$diodes"
    incr diodes
  }
}
global_connect
detailed_placement
check_placement -verbose
puts "Antenna diodes at the lanes' edges and the input ports' first gates: $diodes"
