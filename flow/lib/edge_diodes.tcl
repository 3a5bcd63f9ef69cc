# Antenna diodes at the lanes' edges, kept after a repair
#
# flow/hde_top/antennas.tcl puts an sg13g2_antennanp beside each lane input pin and beside each top-level gate that
# a lane output drives, before global routing, since the lane's abstract view carries no antenna values. A later
# repair that splits or buffers such a net leaves those diodes on one side of the new buffer and the lane pin or
# gate on the other, with none: the top's repair stage buffered the reset that drives lanes 1 and 3 for fanout, and
# the strict antenna deck then found the reset's input buffer inside lane 1 at a Metal3 ratio of 440.3 (limit 200),
# charged by 390 um of the top's Metal3 before the driver joined on Metal4.
#
# ::hde_edge_diodes adds a diode beside every such pin or gate whose net has no diode within REACH um of it (default
# 20: on the globally routed top of 936e7bc every one of the 404 pins and gates had its diode within 20 um, and 201
# had none within 10), and returns the number added. The new diodes are PLACED, for the caller's legalization. A level without lanes (the
# lane itself) has nothing to check. With report set to 1 it only lists the pins that lack a diode.
proc ::hde_edge_diodes {block prefix {reach 20} {report 0}} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    error "edge diodes: no sg13g2_antennanp master"
  }
  set dbu [$block getDbUnitsPerMicron]
  set bound [expr {$reach * $dbu}]
  set checked 0
  set added 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "hde_lane"} {
      continue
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
      # The places that need a diode: the lane's input pin, or each top-level gate that the lane output drives
      set targets {}
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          set box [$inst getBBox]
          set x [$box xMin]
          set y [$box yMin]
        }
        lappend targets [list "[$inst getName]/[$mterm getName]" $x $y]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {$load_inst eq $inst || ![$load isInputSignal] || [[$load_inst getMaster] isBlock] \
              || [[$load_inst getMaster] getName] eq "sg13g2_antennanp"} {
            continue
          }
          set box [$load_inst getBBox]
          lappend targets [list "[$load_inst getName]/[[$load getMTerm] getName]" [$box xMin] [$box yMin]]
        }
      }
      # The diodes on the net
      set diodes {}
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getName] eq "sg13g2_antennanp"} {
          lappend diodes [[$other getInst] getLocation]
        }
      }
      foreach target $targets {
        lassign $target name x y
        incr checked
        set near 0
        foreach place $diodes {
          lassign $place dx dy
          if {abs($dx - $x) + abs($dy - $y) <= $bound} {
            set near 1
            break
          }
        }
        if {$near} {
          continue
        }
        if {$report} {
          puts "edge diodes: $name on [$net getName] has no diode within $reach um"
          incr added
          continue
        }
        set diode [odb::dbInst_create $block $master "${prefix}_[incr ::hde_edge_diode_count]"]
        [$diode findITerm A] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        puts "edge diodes: [$diode getName] beside $name on [$net getName]"
        lappend diodes [list $x $y]
        incr added
      }
    }
  }
  puts "edge diodes: $checked lane pins and gates checked, $added without a diode within $reach um[expr {$report ? {} : {, each given one}}]"
  return $added
}
set ::hde_edge_diode_count 0
