# Metal fill out of the keep-out
#
# The flow's density fill ignores routing obstructions, so it filled the keep-out's Metal1 to Metal5, where the
# specification allows no metal below TopMetal1. scripts/fill_gds.py then took that fill out of the GDS, which left the
# GDS without shapes that the database has (sign-off's lvs gds/wires). This hook takes out every fill shape that
# touches an obstruction box of its layer, and writes the filled database again.
set block [ord::get_db_block]
set boxes [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} {
    dict lappend boxes [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![dict exists $boxes Metal1]} {
  error "no Metal1 obstruction: the keep-out is missing"
}
set removed 0
set kept 0
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  if {![dict exists $boxes $layer]} {
    incr kept
    continue
  }
  set rect [$fill getRect]
  set x0 [$rect xMin]
  set y0 [$rect yMin]
  set x1 [$rect xMax]
  set y1 [$rect yMax]
  set inside 0
  foreach box [dict get $boxes $layer] {
    lassign $box bx0 by0 bx1 by1
    if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
      set inside 1
      break
    }
  }
  if {$inside} {
    odb::dbFill_destroy $fill
    incr removed
  } else {
    incr kept
  }
}
puts "Fill: $removed shapes taken out of the obstructions, $kept kept"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
