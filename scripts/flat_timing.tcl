# Flat timing across the hierarchy

set failures {}

# record a failure, to be printed at the end
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

# stop at once when the session cannot go on
proc stop {message} {
  puts "FAIL: $message"
  if {[info exists ::mode] && [info exists ::corner]} {
    puts "Flat timing of mode $::mode at corner $::corner: stopped"
  }
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "setting $name is not given"
  }
  return $::env($name)
}

proc need_file {path what} {
  if {![file readable $path]} {
    stop "$what $path does not exist or cannot be read"
  }
  return $path
}

# slack in ns, or INF when nothing was timed
proc in_ns {seconds} {
  if {abs($seconds) > 1e10} {
    return INF
  }
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# Settings from the environment, one mode and one corner a session. A SPEF of "none" times the netlists
# without wires, and such a run always fails.
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set out [setting FLAT_OUT]
file mkdir $out
puts "Flat timing of hde_top, mode $mode, corner $corner"

# Liberty of the corner
# Standard cells come from the flow's platform, as in the flow and in sign-off. The kit's own libs.ref copy is a
# later revision whose delays differ by several percent, so reading it here would time other cells than sign-off.
# The kit has no SRAM view at -40 C, so the fast corner takes the SRAMs' -55 C view.
set stdcell_dir [setting FLOW_HOME]/platforms/ihp-sg13g2/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch -- $corner {
  slow {
    set stdcell_view slow_1p08V_125C
    set sram_view slow_1p08V_125C
  }
  fast {
    set stdcell_view fast_1p32V_m40C
    set sram_view fast_1p32V_m55C
  }
  default {
    stop "corner $corner is neither slow nor fast"
  }
}
set libraries [list \
  $stdcell_dir/sg13g2_stdcell_$stdcell_view.lib \
  $sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_view.lib \
  $sram_dir/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_view.lib]
foreach library $libraries {
  need_file $library "Liberty"
  puts "Reading $library"
  if {[catch {read_liberty $library} message]} {
    stop "Liberty $library: $message"
  }
}

# Netlists, linked flat
set lane_netlist [need_file [setting FLAT_LANE_NETLIST] "lane netlist"]
set top_netlist [need_file [setting FLAT_TOP_NETLIST] "top netlist"]
foreach netlist [list $lane_netlist $top_netlist] {
  puts "Reading $netlist"
  if {[catch {read_verilog $netlist} message]} {
    stop "netlist $netlist: $message"
  }
}
if {[catch {link_design -no_black_boxes hde_top} message]} {
  stop "hde_top does not link: $message"
}

# Every leaf instance needs a Liberty cell, or its arcs are missing
set unlinked 0
set leaves [sta::network_leaf_instances]
foreach instance $leaves {
  if {[$instance liberty_cell] eq "NULL"} {
    incr unlinked
    if {$unlinked <= 10} {
      puts "  no Liberty cell: [get_full_name $instance] ([get_property $instance ref_name])"
    }
  }
}
if {$unlinked} {
  stop "$unlinked leaf instances have no Liberty cell"
}
puts "Linked hde_top flat: [llength $leaves] leaf instances"

# Lane instances
set lanes {}
foreach instance [get_cells -filter {ref_name == hde_lane} *] {
  lappend lanes [get_full_name $instance]
}
set lanes [lsort $lanes]
puts "Lane instances: $lanes"
if {[llength $lanes] != 4} {
  stop "hde_top holds [llength $lanes] instances of hde_lane, not 4"
}

# Parasitics: the top's, then the lane's once for each lane instance
set top_spef [setting FLAT_TOP_SPEF]
set lane_spef [setting FLAT_LANE_SPEF]
foreach spef [list $top_spef $lane_spef] what {"top SPEF" "lane SPEF"} {
  if {$spef eq "none"} {
    fail "no $what was read, so these figures leave out its wires"
  } else {
    need_file $spef $what
  }
}

# read one SPEF, with the hierarchy divider that its header names
# A name that the netlist lacks drops that node's capacitance and every resistor on it, and the reader only warns,
# so every warning of the reader is kept and counted as an unread line.
set spef_reads 0
set unread_lines 0
proc read_parasitics {spef path} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  if {$divider eq ""} {
    stop "$spef has no *DIVIDER line"
  }
  set messages $::out/read_spef_[incr ::spef_reads].log
  sta::set_path_divider $divider
  sta::redirect_file_begin $messages
  if {$path eq ""} {
    set status [catch {read_spef $spef} message]
  } else {
    set status [catch {read_spef -path $path $spef} message]
  }
  sta::redirect_file_end
  sta::set_path_divider /
  if {$status} {
    stop "SPEF $spef: $message"
  }
  set warnings [lsearch -all -inline -regexp [split [exec cat $messages] "\n"] {^(Warning|Error)}]
  if {[llength $warnings]} {
    incr ::unread_lines [llength $warnings]
    puts "  [llength $warnings] lines not read, see $messages; the first:"
    foreach line [lrange $warnings 0 4] {
      puts "  $line"
    }
  }
}

proc read_all_parasitics {} {
  if {$::top_spef ne "none"} {
    puts "Reading $::top_spef"
    read_parasitics $::top_spef ""
  }
  if {$::lane_spef ne "none"} {
    foreach lane $::lanes {
      puts "Reading $::lane_spef for $lane"
      read_parasitics $::lane_spef $lane
    }
  }
}

read_all_parasitics
puts "FIGURE spef_unread_lines $unread_lines"
if {$unread_lines} {
  fail "$unread_lines lines of the SPEF files were not read, see the read_spef_*.log files in $out"
}

# Constraints of the mode, from the project's root, with the clocks propagated
# Port budgets in the SDC count from the mean arrival of a built tree, so the tree is declared built.
set ::clock_tree_built 1
set sdc_files [setting FLAT_SDC]
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
  lappend sdc_files $::env(FLAT_EXTRA_SDC)
}
foreach file $sdc_files {
  need_file $file "SDC"
  puts "Reading $file"
  if {[catch {uplevel #0 [list source $file]} message]} {
    stop "SDC $file: $message"
  }
}
# The top's func and mbist modes false-path scan_in into the lanes' scan_in pins (-to), which are endpoints only while
# the lanes are blocks. Flat, the same paths go on through those pins to the lanes' scan flops, and the exception
# matches nothing (Warning 1551): the flat session then timed them at the core period, and the hold delay cells that
# the flow puts on scan_in for the shift mode took them to -0.859 ns on b781e9d's top. The same exception is set here
# through the pins, under the top's reason and proof (scripts/check_scan_in.tcl: every load of a lane's scan_in is a
# scan flop's SCD, deselected by scan_en at 0). A mode whose files do not hold that exception gets none.
set scan_in_exception {set_false_path -from [get_ports {scan_in[*]}] -to [get_pins {u_lane*/scan_in[*]}]}
set scan_in_through 0
foreach file $sdc_files {
  set fh [open $file]
  set text [read $fh]
  close $fh
  foreach line [split $text "\n"] {
    if {[string trim $line] eq $scan_in_exception} {
      set scan_in_through 1
    }
  }
}
if {$scan_in_through} {
  set through [get_pins -quiet {u_lane*/scan_in[*]}]
  if {[llength $through] == 0} {
    stop "the mode's SDC false-paths scan_in to the lanes' scan_in pins, and the flat netlist has no such pin"
  }
  set_false_path -from [get_ports {scan_in[*]}] -through $through
  puts "The mode's false path from scan_in to the lanes' scan_in pins is set through [llength $through] pins"
}

foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics again, because a load set by the SDC after an arrival was asked for does not reach the
# reduced wire models until then.
read_all_parasitics

# true when a driver's net reaches a load
proc has_load {driver} {
  set iterator [$driver connected_pin_iterator]
  set found 0
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {$pin ne $driver && [$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} {
      set found 1
    }
  }
  $iterator finish
  return $found
}

# Annotation: every driver with a load must have its parasitics
# A spare cell's unconnected output is listed as an unannotated driver too, but has no net to time, so drivers
# without a load are counted apart.
set annotation $out/annotation.rpt
if {$top_spef ne "none" || $lane_spef ne "none"} {
  report_parasitic_annotation -report_unannotated > $annotation
  set lines [split [exec cat $annotation] "\n"]
  set section ""
  set unannotated {}
  set partial {}
  set counts 0
  foreach line $lines {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set section unannotated
      incr counts
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set section partial
      incr counts
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
      lappend $section $name
    }
  }
  if {$counts != 2} {
    stop "report_parasitic_annotation gave no counts, see $annotation"
  }
  set loaded 0
  set floating 0
  foreach name $unannotated {
    if {[catch {sta::get_port_pin_error driver $name} driver]} {
      stop "driver $name of the annotation report is not found"
    }
    if {[has_load $driver]} {
      incr loaded
    } else {
      incr floating
    }
  }
  puts "Parasitics: $loaded drivers with loads unannotated, [llength $partial] in part, $floating without loads"
  puts "FIGURE unannotated_drivers $loaded"
  puts "FIGURE partially_unannotated_drivers [llength $partial]"
  if {$loaded || [llength $partial]} {
    fail "$loaded drivers have no parasitics and [llength $partial] have them in part, see $annotation"
  }
}

# Slack over the whole design
set summary $out/summary.txt
set channel [open $summary w]
puts $channel "Flat timing of hde_top, mode $mode, corner $corner, written by scripts/flat_timing.tcl"
foreach {side check} {max setup min hold} {
  set worst [in_ns [sta::worst_slack_cmd $side]]
  set total [in_ns [sta::total_negative_slack_cmd $side]]
  set line "$check WNS $worst ns, TNS $total ns"
  puts $line
  puts $channel $line
  puts "FIGURE ${check}_wns_ns $worst"
  puts "FIGURE ${check}_tns_ns $total"
  if {$worst eq "INF"} {
    fail "no $check check was timed"
  } elseif {$worst < 0} {
    fail "$check slack is $worst ns"
  }
}

# Worst paths
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $out/hold.rpt
puts "Worst paths written to $out/setup.rpt and $out/hold.rpt"

# print one boundary row and its figure
proc boundary_row {label side slack start end} {
  set line [format "%-34s %-5s %8s  %s -> %s" $label $side $slack $start $end]
  puts $::channel $line
  puts $line
  puts "FIGURE [string map {" " _} $label]_${side}_ns $slack"
}

# worst path between two clocks
proc worst_between_clocks {from to side} {
  set ends [find_timing_paths -path_delay $side -from [get_clocks $from] -to [get_clocks $to] \
    -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    boundary_row "$from to $to" $side INF - -
    return
  }
  set start [get_full_name [[[$worst path] start_path] pin]]
  boundary_row "$from to $to" $side [in_ns [$worst slack]] $start [get_full_name [$worst pin]]
  report_checks -path_delay $side -from [get_clocks $from] -to [get_clocks $to] -format full_clock_expanded \
    -digits 3 >> $::boundary
}

# worst endpoint among those that a lane's pins reach, and the path to it
# Each endpoint is judged by its own slack and its path is found with -to that one pin, because OpenSTA drops a
# set_min_delay -through from the paths that a report with several -through, -from or -to pins selects.
proc worst_endpoint {label side pins} {
  set worst ""
  set worst_slack ""
  foreach endpoint [get_fanout -from $pins -flat -endpoints_only] {
    set slack [get_property $endpoint slack_$side]
    if {![string is double -strict $slack]} {
      continue
    }
    if {$worst eq "" || $slack < $worst_slack} {
      set worst $endpoint
      set worst_slack $slack
    }
  }
  if {$worst eq "" || abs($worst_slack) > 1e10} {
    boundary_row $label $side INF - -
    return
  }
  set ends [find_timing_paths -path_delay $side -to $worst -group_path_count 1 -endpoint_path_count 1]
  set start -
  foreach end $ends {
    set start [get_full_name [[[$end path] start_path] pin]]
  }
  boundary_row $label $side [format %.3f $worst_slack] $start [get_full_name $worst]
  report_checks -path_delay $side -to $worst -format full_clock_expanded -digits 3 >> $::boundary
}

# Paths across the lane boundary, and between the core and register clocks
puts $channel "\nBoundary paths (slack ns, start -> end)"
set boundary $out/boundary.rpt
set report [open $boundary w]
puts $report "Paths across the lane boundary, mode $mode, corner $corner, written by scripts/flat_timing.tcl"
close $report
set registered_inputs {bc_valid bc_op[*] bc_addr[*] bc_data[*] lane_id[*] mbist_en}
set registered_outputs {res_valid res_data[*] mbist_fail[*]}
foreach lane $lanes {
  set registered {}
  foreach port $registered_inputs {
    lappend registered {*}[get_pins $lane/$port]
  }
  set unregistered {}
  foreach pin [get_pins -filter {direction == input && name != clk} $lane/*] {
    if {$pin ni $registered} {
      lappend unregistered $pin
    }
  }
  set outputs [get_pins -filter {direction == output} $lane/*]
  foreach side {min max} {
    worst_endpoint "$lane registered inputs" $side $registered
    worst_endpoint "$lane other inputs" $side $unregistered
    worst_endpoint "$lane outputs" $side $outputs
  }
}
set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
}
foreach {from to} {reg_clk clk clk reg_clk} {
  if {$from ni $clock_names || $to ni $clock_names} {
    fail "clock $from or $to is not defined in mode $mode"
    continue
  }
  foreach side {min max} {
    worst_between_clocks $from $to $side
  }
}
puts "Boundary paths written to $boundary"

# Clock arrival at the sink groups
# register clock pins by instance, for each clock
set clock_pin_of {}
foreach name $clock_names {
  foreach pin [all_registers -clock $name -clock_pins] {
    dict set clock_pin_of $name [get_full_name [$pin instance]] $pin
  }
}

# clock pins of the registers behind a lane's registered input pins, or ahead of its registered output pins
proc pin_registers {lane ports direction} {
  set pins {}
  foreach port $ports {
    lappend pins {*}[get_pins $lane/$port]
  }
  if {$direction eq "input"} {
    set cells [get_fanout -from $pins -flat -only_cells -endpoints_only]
  } else {
    set cells [get_fanin -to $pins -flat -only_cells -startpoints_only]
  }
  set found {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $::clock_pin_of clk $name]} {
      lappend found [dict get $::clock_pin_of clk $name]
    }
  }
  return $found
}

# late and early arrival of the clock's rising edge: count, least, mean and most
proc arrival_row {label pins} {
  if {![llength $pins]} {
    fail "clock sink group '$label' is empty"
    return
  }
  set late {}
  set early {}
  foreach pin $pins {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set line [format "%-30s %6d %8.3f %8.3f %8.3f %8.3f" $label [llength $pins] [lindex $early 0] [lindex $late 0] \
    $mean [lindex $late end]]
  puts $::channel $line
  puts $line
  puts "FIGURE arrival_[string map {" " _} $label]_ns [format %.3f $mean]"
}

puts $channel "\nClock arrival at the sink groups (ns): count, earliest early, earliest late, mean late, latest late"
set top_core {}
foreach lane $lanes {
  arrival_row "$lane input registers" [pin_registers $lane $registered_inputs input]
  arrival_row "$lane output registers" [pin_registers $lane $registered_outputs output]
  set inside {}
  dict for {name pin} [dict get $clock_pin_of clk] {
    if {[string match $lane/* $name]} {
      lappend inside $pin
    }
  }
  arrival_row "$lane clk registers" $inside
  set lane_banks {}
  foreach bank [get_cells -filter {ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist} $lane/*] {
    lappend lane_banks {*}[get_pins -of_objects $bank -filter {name == A_CLK || name == A_BIST_CLK}]
  }
  arrival_row "$lane bank clock pins" $lane_banks
}
dict for {name pin} [dict get $clock_pin_of clk] {
  if {[string first / $name] < 0} {
    lappend top_core $pin
  }
}
arrival_row "top clk registers" $top_core
if {[dict exists $clock_pin_of reg_clk]} {
  arrival_row "top reg_clk registers" [dict values [dict get $clock_pin_of reg_clk]]
}
set banks {}
foreach bank [get_cells -filter {ref_name == RM_IHPSG13_1P_512x32_c2_bm_bist} *] {
  lappend banks {*}[get_pins -of_objects $bank -filter {name == A_CLK || name == A_BIST_CLK}]
}
arrival_row "result bank clock pins" $banks
close $channel
puts "Summary written to $summary"

# Verdict
if {[llength $failures]} {
  puts "Flat timing of mode $mode at corner $corner: [llength $failures] failures"
  exit 1
}
puts "Flat timing of mode $mode at corner $corner: pass"
exit 0
