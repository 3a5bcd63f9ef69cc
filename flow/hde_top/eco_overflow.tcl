# Result-overflow ECO on the frozen top: the sticky STATUS.res_overflow bit from spare cells and metal only
#
# The frozen top keeps the ECO's hooks (flow/hde_top/keep_hooks.tcl): the result buffer's res_overflow register, the
# status clear pulse, the write-data bit 2 register, the status read select and the reserved bit's read-data
# register with its input on a tie net. This stage reads the frozen top's final database, connects one spare group's
# cells between the hooks, and writes the ECO's database for the flow's final stage (FLOW_VARIANT eco):
#
#   clear_n  = NAND2(status_clear_pulse, status_write_bit2)            spare gate0
#   next_n   = A21OI(A1 = overflow_q, A2 = clear_n, B1 = res_overflow)  spare gate7
#   next     = INV(next_n)                                             spare gate4
#   overflow_q <= next on clk, reset by the register reset             spare flop0 (sg13g2_dfrbpq_1)
#   read     = MUX2(A0 = its tie low, A1 = overflow_q, S = status_read_select), in place of the reserved bit's tie
#
# so that overflow_q <= res_overflow | (overflow_q & ~(pulse & bit2)): a drop wins over the clear in the same core
# cycle, and the clear lasts one core cycle, the first of the write's register cycle, as framing_error's does (the
# patched RTL, eco/overflow_rtl.patch, has the same lines). ECO_CLEAR_DELAY = 1 (the default; 0 leaves it out) puts the group's
# buffer between the NAND and the A21OI, for hold: in a trial on the routed top without it, the path from the write-data
# bit's reg_clk register into the bit's flop held by only 0.012 ns at the fast corner. The group's XOR takes the drop
# on both inputs as antenna gate area (below).
#
# No cell is added, removed, resized or moved. Only pins move between nets, and only the touched nets are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
file mkdir $::env(RESULTS_DIR) $::env(REPORTS_DIR)
load_design ../base/6_final.odb ../base/6_final.sdc
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set clear_delay [expr {[info exists ::env(ECO_CLEAR_DELAY)] ? $::env(ECO_CLEAR_DELAY) : 1}]
if {$clear_delay ni {0 1}} {
  error "ECO: ECO_CLEAR_DELAY is $clear_delay, not 0 or 1"
}

# Find an instance or net, or stop
proc ::eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no cell $name in the frozen top"
  }
  return $inst
}

proc ::eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name in the frozen top"
  }
  return $net
}

# The one cell whose name matches a pattern
proc ::eco_hook {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "ECO: [llength $found] cells match the hook $pattern, not one"
  }
  return [lindex $found 0]
}

# The net on a pin
proc ::eco_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: no net on [$inst getName]/$pin"
  }
  return [$iterm getNet]
}

# Move a pin to a net, remembering both nets as touched
set ::eco_touched [dict create]
set ::eco_kept [dict create]
set ::eco_moves 0
proc ::eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: no pin $pin on [$inst getName]"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::eco_touched [$old getName] 1
    if {[$old isDoNotTouch]} {
      dict set ::eco_kept [$old getName] 1
    }
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set ::eco_touched [$net getName] 1
  incr ::eco_moves
  puts "ECO: [$inst getName]/$pin from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [$net getName]"
}

proc ::eco_new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "ECO: net $name exists already"
  }
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# A spare cell, checked against the group's planned cell and still unused
proc ::eco_spare {group index master} {
  set inst [::eco_inst "spare_${group}_$index"]
  if {[[$inst getMaster] getName] ne $master} {
    error "ECO: spare_${group}_$index is [[$inst getMaster] getName], not $master"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      error "ECO: spare_${group}_$index drives [[$iterm getNet] getName] already"
    }
  }
  $inst setDoNotTouch 0
  return $inst
}

# Location of a cell in um
proc ::eco_where {inst} {
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc ::eco_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# The hooks
set drop [::eco_pin_net [::eco_hook {u_result_buffer.res_overflow*}] Q]
set pulse [::eco_net u_regs.status_clear_pulse]
set pulse_driver ""
foreach iterm [$pulse getITerms] {
  if {[$iterm isOutputSignal]} {
    set pulse_driver [$iterm getInst]
  }
}
if {$pulse_driver eq ""} {
  error "ECO: the status clear pulse has no driver"
}
set write_bit [::eco_pin_net [::eco_hook {u_regs.status_write_bit2*}] Q]
set read_select [::eco_net u_regs.status_read_select]
set read_flop [::eco_hook {u_regs.status_reserved_rdata_q*}]
set tie [::eco_net u_regs.status_reserved_tie]
set tie_loads {}
foreach iterm [$tie getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tie_loads $iterm
  }
}
if {[llength $tie_loads] != 1} {
  error "ECO: the reserved bit's tie net has [llength $tie_loads] loads, not one"
}
set tie_load [lindex $tie_loads 0]
puts "ECO: drop on [$drop getName], clear pulse on [$pulse getName], write bit on [$write_bit getName], read select on\
  [$read_select getName], reserved tie into [[$tie_load getInst] getName]/[[$tie_load getMTerm] getName]"

# Spare groups whose cells are all unused
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_flop0$} [$inst getName] -> group]} {
    continue
  }
  set free 1
  foreach index {flop0 gate0 gate4 gate6 gate7 gate8 gate9} {
    foreach iterm [[::eco_inst spare_${group}_$index] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
  }
  if {$free} {
    lappend groups $group
  }
}
if {[llength $groups] == 0} {
  error "ECO: no free spare group"
}

# Clock the sticky bit from a leaf of the core registers' tree: on its own spare branch the flop's clock came 0.64 ns
# after reg_clk's registers at the fast corner, and the clear from the status write's register missed hold. A leaf with at
# most seven loads keeps the kit's fanout limit of eight.
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match u_result_buffer.* [$inst getName]] && ![string match u_scheduler.* [$inst getName]] &&
      ![string match u_map_rx.* [$inst getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set net [$clock getNet]
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$driver ne "" && $loads <= 7 && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    dict set leaves [$net getName] [::eco_where $driver]
  }
}
if {[dict size $leaves] == 0} {
  error "ECO: no leaf of the core registers' clock tree with room for a flop"
}

# The group for the bit: nearest the clear pulse's gate among those within 150 um of such a leaf
set pulse_at [::eco_where $pulse_driver]
set bit_group ""
foreach group $groups {
  set at [::eco_where [::eco_inst spare_${group}_flop0]]
  dict for {name where} $leaves {
    if {[::eco_distance $at $where] > 150} {
      continue
    }
    set distance [::eco_distance $at $pulse_at]
    if {$bit_group eq "" || $distance < $bit_distance} {
      set bit_group $group
      set bit_distance $distance
      set bit_leaf $name
    }
  }
}
if {$bit_group eq ""} {
  error "ECO: no free spare group within 150 um of a core register clock leaf"
}
set bit_clock [::eco_net $bit_leaf]
puts "ECO: sticky bit in spare group $bit_group, [format %.1f $bit_distance] um from the clear pulse, clocked from $bit_leaf"

# The group for the read gate: nearest the tie's load
set tie_at [::eco_where [$tie_load getInst]]
set read_group ""
foreach group $groups {
  set distance [::eco_distance [::eco_where [::eco_inst spare_${group}_gate6]] $tie_at]
  if {$read_group eq "" || $distance < $read_distance} {
    set read_group $group
    set read_distance $distance
  }
}
puts "ECO: read gate in spare group $read_group, [format %.1f $read_distance] um from the tie's load"

# Register reset: the branch of its buffer tree whose driver is nearest the flop, among those with at most seven loads
set reset_root [::eco_pin_net $read_flop RESET_B]
while {1} {
  set driver ""
  foreach iterm [$reset_root getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    break
  }
  set reset_root [::eco_pin_net $driver A]
}
set flop_at [::eco_where [::eco_inst spare_${bit_group}_flop0]]
set reset_net ""
set pending [list $reset_root]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads [expr {[llength [$net getITerms]] - 1}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set distance [::eco_distance [::eco_where $inst] $flop_at]
      if {$loads <= 7 && ($reset_net eq "" || $distance < $reset_distance)} {
        set reset_net $net
        set reset_distance $distance
      }
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend pending [::eco_pin_net $inst X]
    }
  }
}
if {$reset_net eq ""} {
  error "ECO: no branch of the register reset with room for a load"
}
puts "ECO: register reset from [$reset_net getName] (tree from [$reset_root getName]), driver\
  [format %.1f $reset_distance] um from the flop"

# Route from here on only what the ECO changes
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Clear: the clear pulse and write-data bit 2, then ECO_CLEAR_DELAY buffers
set clear_nand [::eco_spare $bit_group gate0 sg13g2_nand2_1]
set clear_n [::eco_new_net eco_overflow_clear_n]
::eco_connect $clear_nand A $pulse
::eco_connect $clear_nand B $write_bit
::eco_connect $clear_nand Y $clear_n
set used [list $clear_nand]
if {$clear_delay >= 1} {
  set delay_buf [::eco_spare $bit_group gate9 sg13g2_buf_2]
  set late [::eco_new_net eco_overflow_clear_n_late]
  ::eco_connect $delay_buf A $clear_n
  ::eco_connect $delay_buf X $late
  set clear_n $late
  lappend used $delay_buf
}

# Sticky bit: the drop, or the bit held while no clear acts
set next_gate [::eco_spare $bit_group gate7 sg13g2_a21oi_1]
set next_inv [::eco_spare $bit_group gate4 sg13g2_inv_1]
set bit_flop [::eco_spare $bit_group flop0 sg13g2_dfrbpq_1]
set bit [::eco_new_net eco_overflow_q]
set next_n [::eco_new_net eco_overflow_next_n]
set next [::eco_new_net eco_overflow_next]
::eco_connect $next_gate A1 $bit
::eco_connect $next_gate A2 $clear_n
::eco_connect $next_gate B1 $drop
# The drop net runs about 800 um from the result buffer, and the ECO can add no diode. In the first trial its Metal5
# piece at the A21OI's input, joined to the driver only on TopMetal1, gave a cumulative antenna ratio of 411 against
# 200 on the A21OI's 0.24 um2 of gate. Both inputs of the group's XOR join the net there and add 0.89 um2 of gate,
# which takes such a piece to about 90; the XOR's output stays unconnected. Jumpers from the global router's antenna
# repair were tried instead: the detailed routing after them stopped on DRT-1231 with 1,801 violations.
set load_xor [::eco_spare $bit_group gate8 sg13g2_xor2_1]
::eco_connect $load_xor A $drop
::eco_connect $load_xor B $drop
lappend used $load_xor
::eco_connect $next_gate Y $next_n
::eco_connect $next_inv A $next_n
::eco_connect $next_inv Y $next
::eco_connect $bit_flop CLK $bit_clock
::eco_connect $bit_flop D $next
::eco_connect $bit_flop RESET_B $reset_net
::eco_connect $bit_flop Q $bit
lappend used $next_gate $next_inv

# Read: the bit while STATUS is selected, in place of the tie; the mux's A0 stays on its group's tie low
set read_mux [::eco_spare $read_group gate6 sg13g2_mux2_1]
if {[[::eco_pin_net $read_mux A0] getName] ne "spare_${read_group}_tie1_net"} {
  error "ECO: spare_${read_group}_gate6/A0 is not on its group's tie low"
}
set read_bit [::eco_new_net eco_overflow_read]
::eco_connect $read_mux A1 $bit
::eco_connect $read_mux S $read_select
::eco_connect $read_mux X $read_bit
::eco_connect [$tie_load getInst] [[$tie_load getMTerm] getName] $read_bit
lappend used $read_mux

# Keep the used spare gates and the held nets from later repair
foreach inst $used {
  $inst setDoNotTouch 1
}
foreach name [dict keys $::eco_kept] {
  if {[$block findNet $name] ne "NULL"} {
    [::eco_net $name] setDoNotTouch 1
  }
}
puts "ECO: [dict size $::eco_touched] nets touched, $::eco_moves pins moved"

# Take the old wires off every touched net and route those nets again
set rerouted 0
foreach name [dict keys $::eco_touched] {
  set wire [[::eco_net $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO: wires of $rerouted nets taken off"
global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS)


# Lift the flow's metal fill off the database while the router works: it reads fill as wiring and left some 300
# spacing violations against it that it could not repair
set stashed {}
foreach fill [$block getFills] {
  set rect [$fill getRect]
  lappend stashed [list [$fill getTechLayer] [$fill needsOPC] [$fill maskNumber] \
    [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  odb::dbFill_destroy $fill
}
puts "ECO: [llength $stashed] fill shapes lifted"
# Wire signature of every net, to find the nets whose wiring the router changed
proc ::eco_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    dict set signatures [$net getName] [expr {$wire eq "NULL" ? "" : "[$wire length] [$wire count]"}]
  }
  return $signatures
}

# Detailed routing of the nets without wires; on a pin without an access point (DRT-1231), take the wires off the nets
# that the router names and route again. Stops on any violation left or any touched net left without wires.
proc ::eco_route {round} {
  set block [ord::get_db_block]
  set drc_report $::env(REPORTS_DIR)/eco_route_drc_$round.rpt
  set routed 0
  for {set attempt 1} {$attempt <= 3 && !$routed} {incr attempt} {
    if {![catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
      set routed 1
      break
    }
    puts "ECO: detailed routing stopped: $message"
    set freed 0
    foreach word [regexp -all -inline {[^\s'"()]+} $message] {
      set net [$block findNet $word]
      if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
          set net [[$inst findITerm $pin_name] getNet]
        }
      }
      if {$net ne "NULL" && $net ne "" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
        odb::dbWire_destroy [$net getWire]
        puts "ECO: wires of [$net getName] taken off"
        incr freed
      }
    }
    if {$freed == 0} {
      error "ECO: detailed routing failed: $message"
    }
  }
  if {!$routed} {
    error "ECO: detailed routing failed three times"
  }
  set fh [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $fh]]
  close $fh
  if {$violations > 0} {
    orfs_write_db $::env(RESULTS_DIR)/eco_failed.odb
    error "ECO: detailed routing left $violations violations, see $drc_report"
  }
  set unrouted {}
  foreach name [dict keys $::eco_touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted $name
    }
  }
  if {[llength $unrouted] > 0} {
    error "ECO: nets left without wires: $unrouted"
  }
}

# Nets over an antenna ratio anywhere in the design
proc ::eco_antenna_nets {round} {
  set report $::env(REPORTS_DIR)/eco_antennas_$round.rpt
  check_antennas -report_file $report
  set nets {}
  set net ""
  set fh [open $report]
  foreach line [split [read $fh] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      continue
    }
    if {[string match *VIOLATED* $line] && $net ne "" && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  close $fh
  return $nets
}

set signatures_before [::eco_signatures]
::eco_route 1

# Antennas anywhere: the router also rewires nets that the ECO did not touch where they meet the new wires, and in
# the release run's first ECO one of them (a placement buffer's input net) came out at 336 against 200 on Metal4. The
# ECO can add no diode, so each such net is routed again, globally and in detail, with the new wires in place: its
# wires are taken off and one of its pins is connected anew, so that the incremental global routing gives it new
# guides. Three rounds at most; a violation left stops the ECO.
set antenna_nets [::eco_antenna_nets 1]
for {set round 2} {$round <= 4 && [llength $antenna_nets] > 0} {incr round} {
  puts "ECO: antenna round $round: [llength $antenna_nets] nets over an antenna ratio: $antenna_nets"
  global_route -start_incremental
  foreach name $antenna_nets {
    set net [::eco_net $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set load ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set load $iterm
      }
    }
    if {$load ne ""} {
      $load disconnect
      $load connect $net
    }
    dict set ::eco_touched $name 1
  }
  global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS)
  ::eco_route $round
  set antenna_nets [::eco_antenna_nets $round]
}
puts "ECO: [llength $antenna_nets] nets break an antenna rule"
if {[llength $antenna_nets] > 0} {
  orfs_write_db $::env(RESULTS_DIR)/eco_failed.odb
  error "ECO: [llength $antenna_nets] nets break an antenna rule: $antenna_nets"
}

# Every net whose wiring the router changed
set signatures_after [::eco_signatures]
set rewired {}
dict for {name signature} $signatures_after {
  if {![dict exists $signatures_before $name] || [dict get $signatures_before $name] ne $signature ||
      [dict exists $::eco_touched $name]} {
    lappend rewired $name
  }
}
puts "ECO: [llength $rewired] nets rewired by the router, [dict size $::eco_touched] of them touched by the ECO"

# Put the flow's metal fill back where it was, except where a rewired net came near it
# A fill shape within 1 um of a rewired net's wire on its layer stays out (3.05 um on TopMetal1), the kit's fill
# spacing with margin. The release run's first ECO kept out only the touched nets' neighbourhood, and sign-off found 6
# shorts between the fill and nets that the router had rewired beside them.
set bins [dict create]
set bin_size [expr {20 * $dbu}]
proc ::eco_add_box {layer x1 y1 x2 y2} {
  upvar 1 bins bins bin_size bin_size dbu dbu
  set grow [expr {round(($layer eq "TopMetal1" ? 3.05 : 1.0) * $dbu)}]
  set box [list [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
  for {set bx [expr {[lindex $box 0] / $bin_size}]} {$bx <= [lindex $box 2] / $bin_size} {incr bx} {
    for {set by [expr {[lindex $box 1] / $bin_size}]} {$by <= [lindex $box 3] / $bin_size} {incr by} {
      dict lappend bins "$layer,$bx,$by" $box
    }
  }
}
foreach name $rewired {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach layer [list [$via getTopLayer] [$via getBottomLayer]] {
          ::eco_add_box [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      } else {
        ::eco_add_box [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
}
set left_out 0
foreach entry $stashed {
  lassign $entry layer opc mask x1 y1 x2 y2
  set layer_name [$layer getName]
  set hit 0
  for {set bx [expr {$x1 / $bin_size}]} {$bx <= $x2 / $bin_size && !$hit} {incr bx} {
    for {set by [expr {$y1 / $bin_size}]} {$by <= $y2 / $bin_size && !$hit} {incr by} {
      if {![dict exists $bins "$layer_name,$bx,$by"]} {
        continue
      }
      foreach box [dict get $bins "$layer_name,$bx,$by"] {
        if {$x1 < [lindex $box 2] && $x2 > [lindex $box 0] && $y1 < [lindex $box 3] && $y2 > [lindex $box 1]} {
          set hit 1
          break
        }
      }
    }
  }
  if {$hit} {
    incr left_out
  } else {
    odb::dbFill_create $block $opc $mask $layer $x1 $y1 $x2 $y2
  }
}
puts "ECO: [llength [$block getFills]] fill shapes put back, $left_out left out beside the rewired nets"

# Write the ECO's database for the flow's final stage, before any extraction: extraction rewrites the wires in its
# own order (flow/lib/eco_fix.tcl). The final stage writes no SDC of its own: both take the frozen top's.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach name {6_1_fill.sdc 6_final.sdc} {
  file copy -force $::env(RESULTS_DIR)/../base/6_final.sdc $::env(RESULTS_DIR)/$name
}
set fh [open $::env(RESULTS_DIR)/eco_cells.txt w]
puts $fh "bit_group $bit_group"
puts $fh "read_group $read_group"
puts $fh "flop spare_${bit_group}_flop0"
puts $fh "clock $bit_leaf"
puts $fh "reset [$reset_net getName]"
puts $fh "cells [lmap inst $used {$inst getName}]"
close $fh
puts "ECO: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
