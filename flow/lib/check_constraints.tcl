# Constraint guard

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
puts "Reading the $::env(CHECK_MODE) constraints on $::env(CHECK_STAGE)"

# Read the mode's files, keeping every message
with_output_to_variable messages {
  foreach file $::env(SDC_$::env(CHECK_MODE)) {
    read_sdc $file
  }
}
puts $messages

# Fail on any warning, such as a name that matches nothing
set warnings [regexp -all -line {^\[(WARNING|ERROR)} $messages]
if {$warnings > 0} {
  error "$::env(CHECK_MODE): $warnings warnings while reading the constraints"
}

# Fail on unconstrained endpoints, unclocked registers, loops and missing port delays
# Scan data and enable pins have no net, and scan outputs no path, until the chains are stitched. They are counted,
# not failed.
with_output_to_variable report {
  check_setup -verbose
}
set section ""
set unstitched 0
set problems {}
foreach line [split $report "\n"] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} {
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    if {[string trim $line] ne ""} {
      lappend problems $line
    }
    continue
  }
  if {$section eq "unconstrained endpoints" && [regexp {/(SCD|SCE)$} $name]} {
    set net [get_nets -quiet -of_objects [get_pins [string map {[ \[ ] \]} $name]]]
    if {$net in {"" NULL}} {
      incr unstitched
      continue
    }
  }
  if {$section eq "unconstrained endpoints" && [string match {scan_out\[*\]} $name]} {
    incr unstitched
    continue
  }
  lappend problems "$section: $name"
}
foreach problem [lrange $problems 0 49] {
  puts "  $problem"
}
if {[llength $problems] > 0} {
  error "$::env(CHECK_MODE): check_setup found [llength $problems] problems"
}
puts "Unstitched scan pins left out: $unstitched"
puts "Constraints of mode $::env(CHECK_MODE): read without warnings, check_setup clean"
