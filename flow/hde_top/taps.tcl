# Top supply taps

# Make five TopMetal2 taps for each rail, two on the north edge, two on the south and one on the west
# Each tap is a 20 um wide stub from a strap of its net to the die edge, and the stub is the pin. The power grid
# checker feeds a pin at its centre, so the pin must lie wholly on metal.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set tech [[ord::get_db] getTech]
set layer [$tech findLayer TopMetal2]
set tap_length [expr {20 * $dbu}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]

  # Collect the net's TopMetal2 straps
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $layer && ![$wire isVia]} {
        lappend straps [list [$wire yMin] [$wire yMax] [$wire xMin] [$wire xMax]]
      }
    }
  }
  set straps [lsort -integer -index 0 $straps]
  if {[llength $straps] < 3} {
    error "$net_name has [llength $straps] TopMetal2 straps"
  }
  set south [lindex $straps 0]
  set north [lindex $straps end]
  set west [lindex $straps [expr {[llength $straps] / 2}]]

  # Place the north and south taps at a third and two thirds of the width, VSS beside VDD
  set shift [expr {$net_name eq "VDD" ? 0 : 60 * $dbu}]
  set taps {}
  foreach fraction {0.333 0.667} {
    set x [expr {[$die xMin] + round($fraction * [$die dx]) + $shift}]
    lappend taps [list $x [lindex $north 0] [expr {$x + $tap_length}] [$die yMax]]
    lappend taps [list $x [$die yMin] [expr {$x + $tap_length}] [lindex $south 1]]
  }
  lappend taps [list [$die xMin] [lindex $west 0] [expr {[lindex $west 2] + $tap_length}] [lindex $west 1]]

  # Draw the stubs
  set swire [odb::dbSWire_create $net ROUTED]
  foreach tap $taps {
    odb::dbSBox_create $swire $layer {*}$tap STRIPE
  }

  # Make the pins on them
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach tap $taps {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$tap
    $bpin setPlacementStatus FIRM
  }
  puts "Taps of $net_name: [llength $taps] on TopMetal2"
}

# The west lanes' return buffers, on free sites after the grid, spares and decap
source $::env(PROJECT_ROOT)/flow/hde_top/lane_returns.tcl

source $::env(PROJECT_ROOT)/flow/lib/check_grid.tcl
