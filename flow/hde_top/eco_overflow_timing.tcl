# Timing of the result-overflow ECO's paths, in a session of its own after the ECO stage
#
# Reads the ECO's database, extracts it with the kit's rules, and reads the parasitics at the slow corner with the
# capacitance times 1.12 and at the fast corner times 0.88, as sign-off reads them. Reports, in the func mode, every
# path through the sticky bit's flop and the read mux, with the clock paths expanded. The session never writes the
# database: extraction rewrites the wires in its own order.

source $::env(SCRIPTS_DIR)/load.tcl
set fh [open $::env(RESULTS_DIR)/eco_overflow_func.sdc w]
puts $fh "set ::clock_tree_built 1"
foreach file {constraints/hde_top/func.sdc constraints/hde_top/clocks.sdc constraints/hde_top/ports.sdc} {
  puts $fh "source [file join $::env(PROJECT_ROOT) $file]"
}
close $fh
load_design 6_1_fill.odb eco_overflow_func.sdc
set_propagated_clock [all_clocks]

file mkdir $::env(OBJECTS_DIR)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/eco_overflow_timing.spef
write_spef $spef
set fh [open $spef]
set text [read $fh]
close $fh
foreach {corner factor} {slow 1.12 fast 0.88} {
  set scaled $text
  if {[regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $factor PF" scaled] != 1} {
    error "ECO timing: no '*C_UNIT 1 PF' line in $spef"
  }
  set fh [open $::env(OBJECTS_DIR)/eco_overflow_$corner.spef w]
  puts -nonewline $fh $scaled
  close $fh
  read_spef -corner $corner $::env(OBJECTS_DIR)/eco_overflow_$corner.spef
}

# The ECO's cells, as the ECO stage wrote them
set fh [open $::env(RESULTS_DIR)/eco_cells.txt]
set cells [dict create]
foreach line [split [string trim [read $fh]] \n] {
  dict set cells [lindex $line 0] [lrange $line 1 end]
}
close $fh
set flop [dict get $cells flop]
set read_mux spare_[dict get $cells read_group]_gate6

puts "ECO timing, func mode:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach pin [list $flop/D $flop/RESET_B $read_mux/X] {
  foreach kind {max min} {
    puts "ECO timing: $kind through $pin"
    report_checks -path_delay $kind -through [get_pins $pin] -format full_clock_expanded -digits 3 -fields {slew cap}
  }
}
foreach kind {max min} {
  puts "ECO timing: $kind from $flop"
  report_checks -path_delay $kind -from [get_pins $flop/CLK] -format full_clock_expanded -digits 3 -fields {slew cap}
}
