# Map relay timing

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) ne "" ? $::env(CHECK_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built [expr {$stage ne "3_place"}]
foreach file $::env(SDC_func) {
  read_sdc $file
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Extracted wires of a routed stage, else estimated from the placement
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
  set wires "extracted"
} else {
  estimate_parasitics -placement
  set wires "estimated from the placement"
}
puts "Map relay timing of mode func on $stage, wires $wires"

# Mean place of each stage's registers, in um
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc ::relay_centre {prefix} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$prefix.*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "no registers of $prefix"
  }
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}
set stages {u_map_input u_map_relay0 u_map_relay1 u_map_relay2 u_map_relay3 u_map_rx}
set centres [dict create]
foreach name $stages {
  dict set centres $name [::relay_centre $name]
}

# Mean place of the map pins
set sum_x 0.0
set sum_y 0.0
set pins 0
foreach bterm [$block getBTerms] {
  if {[string match s_map_* [$bterm getName]]} {
    set box [$bterm getBBox]
    set sum_x [expr {$sum_x + [$box xCenter]}]
    set sum_y [expr {$sum_y + [$box yCenter]}]
    incr pins
  }
}
if {$pins == 0} {
  error "no s_map pins"
}
dict set centres pins [list [expr {$sum_x / $pins / $dbu}] [expr {$sum_y / $pins / $dbu}]]

# Worst slack from one set of pins or cells to another, at one corner, or "none"
proc ::relay_slack {from to delay corner} {
  set ends [find_timing_paths -from $from -to $to -path_delay $delay -scenes $corner -group_path_count 100000 \
    -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return none
  }
  set worst ""
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [list $worst [llength $ends]]
}

set report $::env(REPORTS_DIR)/${stage}_relay_timing.rpt
set channel [open $report w]
set missing 0
set missed 0
set inputs [get_ports {s_map_tdata[*] s_map_tvalid s_map_tlast s_map_tuser}]
set hops [list \
  "s_map inputs" $inputs "u_map_input" [get_cells u_map_input.*] pins u_map_input \
  "u_map_input" [get_cells u_map_input.*] "u_map_relay0" [get_cells u_map_relay0.*] u_map_input u_map_relay0 \
  "u_map_relay0" [get_cells u_map_relay0.*] "u_map_relay1" [get_cells u_map_relay1.*] u_map_relay0 u_map_relay1 \
  "u_map_relay1" [get_cells u_map_relay1.*] "u_map_relay2" [get_cells u_map_relay2.*] u_map_relay1 u_map_relay2 \
  "u_map_relay2" [get_cells u_map_relay2.*] "u_map_relay3" [get_cells u_map_relay3.*] u_map_relay2 u_map_relay3 \
  "u_map_relay3" [get_cells u_map_relay3.*] "u_map_rx" [get_cells u_map_rx.*] u_map_relay3 u_map_rx \
  "u_map_relay0" [get_cells u_map_relay0.*] "u_map_input" [get_cells u_map_input.*] u_map_relay0 u_map_input \
  "u_map_relay1" [get_cells u_map_relay1.*] "u_map_relay0" [get_cells u_map_relay0.*] u_map_relay1 u_map_relay0 \
  "u_map_relay2" [get_cells u_map_relay2.*] "u_map_relay1" [get_cells u_map_relay1.*] u_map_relay2 u_map_relay1 \
  "u_map_relay3" [get_cells u_map_relay3.*] "u_map_relay2" [get_cells u_map_relay2.*] u_map_relay3 u_map_relay2 \
  "u_map_rx" [get_cells u_map_rx.*] "u_map_relay3" [get_cells u_map_relay3.*] u_map_rx u_map_relay3 \
  "u_map_input" [get_cells u_map_input.*] "s_map_tready" [get_ports s_map_tready] u_map_input pins]

# One line for each hop: its length between the mean places, then setup and hold at both corners
foreach {from_name from to_name to from_place to_place} $hops {
  lassign [dict get $centres $from_place] x0 y0
  lassign [dict get $centres $to_place] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set line [format "Relay hop %-13s -> %-13s %5.0f um:" $from_name $to_name $length]
  set endpoints 0
  foreach delay {max min} check {setup hold} {
    append line " $check"
    foreach corner {slow fast} {
      set found [::relay_slack $from $to $delay $corner]
      if {$found eq "none"} {
        append line " $corner none"
        incr missing
        continue
      }
      lassign $found slack count
      set endpoints [expr {max($endpoints, $count)}]
      append line [format " %s %+.3f" $corner $slack]
      if {$delay eq "max" && $slack < 0} {
        incr missed
      }
    }
    append line ","
  }
  puts "[string trimright $line ,] ($endpoints endpoints)"
  puts $channel "[string trimright $line ,] ($endpoints endpoints)"
  report_checks -from $from -to $to -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 >> $report
  report_checks -from $from -to $to -path_delay min -scenes fast -digits 3 >> $report
}

# Path length from the map pins through the stages to the FIFO's registers
set length 0.0
set previous pins
foreach name $stages {
  lassign [dict get $centres $previous] x0 y0
  lassign [dict get $centres $name] x1 y1
  set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  set previous $name
}
set places {}
foreach name [concat pins $stages] {
  lassign [dict get $centres $name] x y
  lappend places [format "%s (%.0f, %.0f)" $name $x $y]
}
puts [format "Relay path: %.0f um through %s" $length [join $places ", "]]
puts $channel [format "Relay path: %.0f um through %s" $length [join $places ", "]]
set verdict [expr {$missed == 0 ? "Relay setup met on every hop at both corners" : "Relay setup missed in $missed hop checks"}]
puts $verdict
puts $channel $verdict
close $channel
puts "Paths written to $report"

# A hop without a path is a broken report, not a pass
if {$missing > 0} {
  error "$missing relay hop checks found no path"
}
