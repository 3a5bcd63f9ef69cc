# Placement guard

set violations [check_placement -verbose]
if {$violations > 0} {
  error "check_placement found $violations violations"
}
puts "Placement: check_placement is clean"

# Connect the supplies of the cells that placement repair added, then check every supply pin
global_connect
set check_placed_cells 1
source $::env(PROJECT_ROOT)/flow/lib/check_grid.tcl
