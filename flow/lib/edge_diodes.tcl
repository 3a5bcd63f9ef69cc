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

# Gate and diode areas behind the lanes' input pins, from the lane's flow (flow/lib/pin_antenna.tcl, written beside
# its abstract view), given to the lane's master in the top's database, so that the top's antenna check and repair
# count the gates inside the lanes: without them a net into a lane had no gate at all for the router's check, and
# the candidate top of 9b0a67b left two lane inputs at ratios of 3,501 and 848.5 on Metal3 in the strict antenna
# deck, whose diodes beside the pins joined only on Metal4. Stops if the file is missing, names a pin that the
# master lacks, or leaves an input pin without an entry. The areas are kept in the database with the master, and a
# property marks them, so that a later stage does not add them twice.
proc ::hde_lane_pin_antennas {file} {
  set master [[ord::get_db] findMaster hde_lane]
  if {$master eq "NULL"} {
    return 0
  }
  if {[odb::dbIntProperty_find $master hde_pin_antennas] ne "NULL"} {
    puts "lane pin antennas: already given to the lane's master"
    return 0
  }
  if {$file eq "" || ![file exists $file]} {
    error "lane pin antennas: no file '$file'"
  }
  set fh [open $file]
  set entries 0
  set named [dict create]
  foreach line [split [read $fh] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^PIN (\S+) GATEAREA ([0-9.]+) DIFFAREA ([0-9.]+)$} $line -> pin gate diff]} {
      close $fh
      error "lane pin antennas: unread line in $file: $line"
    }
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} {
      close $fh
      error "lane pin antennas: the lane's master has no pin $pin"
    }
    if {[$mterm getDefaultAntennaModel] eq "NULL"} {
      $mterm createDefaultAntennaModel
    }
    if {$gate > 0} {
      [$mterm getDefaultAntennaModel] addGateAreaEntry $gate
    }
    if {$diff > 0} {
      $mterm addDiffAreaEntry $diff
    }
    dict set named $pin 1
    incr entries
  }
  close $fh
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && ![dict exists $named [$mterm getName]]} {
      error "lane pin antennas: input [$mterm getName] has no entry in $file"
    }
  }
  odb::dbIntProperty_create $master hde_pin_antennas $entries
  puts "lane pin antennas: gate and diode areas of $entries lane input pins from $file"
  return $entries
}
