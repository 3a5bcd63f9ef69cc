# End of global placement: no cell in the keep-out
#
# Global placement sees the keep-out as a hard blockage with no rows, but its density spreading stops at the overflow
# target with some cells still reaching over the keep-out's edges, and its timing-driven repair can put a buffer
# inside. This moves each cell that overlaps the keep-out to the nearest place just outside it, to the west or to the
# south, so that the stage's database has no cell in the keep-out and the repair after it estimates wires from there.
# Legalization then puts the cells on rows as before.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The keep-out: the one hard placement blockage at the north-east corner of the core
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} {
    lappend keepout $box
  }
}
if {[llength $keepout] != 1} {
  error "expected one hard placement blockage at the north-east corner, found [llength $keepout]"
}
set keepout [lindex $keepout 0]
set kx [$keepout xMin]
set ky [$keepout yMin]

set moved 0
set farthest 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $kx || [$box yMax] <= $ky} {
    continue
  }
  lassign [$inst getLocation] x y
  # west: the cell's east side on the keep-out's west side; south: its north side on the keep-out's south side
  set west [expr {[$box xMax] - $kx}]
  set south [expr {[$box yMax] - $ky}]
  if {$west <= $south} {
    $inst setLocation [expr {$x - $west}] $y
    set distance $west
  } else {
    $inst setLocation $x [expr {$y - $south}]
    set distance $south
  }
  incr moved
  set farthest [expr {max($farthest, $distance)}]
}
puts [format "Keep-out after global placement: %d cells moved out, the farthest by %.1f um" $moved \
  [expr {$farthest / double($dbu)}]]
