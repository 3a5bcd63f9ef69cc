# Hand-off timing view of one corner

# Read one corner only, so that the view carries that corner's own clock-to-output
set corner $::env(VIEWS_CORNER)
foreach file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $file
}
read_db $::env(VIEWS_DB)
set design [[ord::get_db_block] getName]
puts "Writing the $corner timing view of $design from $::env(VIEWS_DB)"

# Clocks alone, without drivers or case analysis, so that every arc is kept. A driving cell on the clock port would
# enter every arc of the model.
set clk_period 8.696
set reg_clk_period 17.392
set scan_shift 0
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)
puts "Parasitics from $::env(VIEWS_SPEF)"

# Write the view
write_timing_model -library_name ${design}_$corner $::env(VIEWS_OUT)/${design}_$corner.lib

# Report each clock's insertion delay, as the tool sees it
report_worst_slack -max -digits 3
sta::redirect_file_begin $::env(VIEWS_REPORT)
puts "Clock insertion delay of $design at the $corner corner, from the clock port, in ns"
report_clock_latency -include_internal_latency -digits 3
sta::redirect_file_end

# Summarize it by group of sinks: macros by their master, the spare flops, and the other registers
set report [open $::env(VIEWS_REPORT) a]
puts $report "\nThe clock's rising edge at the sinks' clock pins, without the internal latency of macros, in ns"
puts $report [format "%-8s %-34s %6s %8s %8s %8s" clock sinks count min mean max]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set groups {}
  set unclocked 0
  foreach pin [all_registers -clock_pins -clock $name] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match spare_* [get_full_name $cell]]} {
      set group "spare flops"
    } elseif {[string match sg13g2_* $master]} {
      set group registers
    } else {
      set group $master
    }
    # Take the earlier of the pin's two edges, which is the clock's rising edge also where the pin is inverted
    set arrivals [lmap property {arrival_min_rise arrival_min_fall arrival_max_rise arrival_max_fall} {
      get_property $pin $property
    }]
    if {[lsearch -not -regexp $arrivals {^-?[0-9.]+(e-?[0-9]+)?$}] >= 0} {
      incr unclocked
      continue
    }
    set early [tcl::mathfunc::min {*}[lrange $arrivals 0 1]]
    set late [tcl::mathfunc::min {*}[lrange $arrivals 2 3]]
    dict lappend groups $group [list $early $late]
  }
  dict for {group times} $groups {
    set earliest [tcl::mathfunc::min {*}[lmap time $times { lindex $time 0 }]]
    set latest [tcl::mathfunc::max {*}[lmap time $times { lindex $time 1 }]]
    set mean [expr {[tcl::mathop::+ {*}[lmap time $times { expr {([lindex $time 0] + [lindex $time 1]) / 2} }]] / [llength $times]}]
    puts $report [format "%-8s %-34s %6d %8.3f %8.3f %8.3f" $name $group [llength $times] $earliest $mean $latest]
  }
  if {$unclocked > 0} {
    puts $report [format "%-8s %-34s %6d" $name "sinks without an arrival" $unclocked]
  }
}
close $report
puts "Clock insertion delay written to $::env(VIEWS_REPORT)"
