# Metal fill out of the keep-out and the blocks
#
# The flow's density fill ignores routing obstructions, so it filled the keep-out's Metal1 to Metal5, where the
# specification allows no metal below TopMetal1. scripts/fill_gds.py then took that fill out of the GDS, which left the
# GDS without shapes that the database has (sign-off's lvs gds/wires). It also put fill inside the lanes near their
# edges, over the lanes' own fill: the third pass's top broke the kit's fill width and fill spacing rules (MxFil.a2,
# MxFil.c) some 8,800 times there. This hook takes out every fill shape that touches an obstruction box of its layer
# or comes within 1 um of a block (a lane or a result bank), and writes the filled database again.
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
# Blocks, grown by 1 um, on every layer
set margin [expr {[$block getDefUnits]}]
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocks [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
if {$blocks eq ""} {
  error "no block instance found"
}
set removed 0
set in_blocks 0
set kept 0
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  set rect [$fill getRect]
  set x0 [$rect xMin]
  set y0 [$rect yMin]
  set x1 [$rect xMax]
  set y1 [$rect yMax]
  set over_block 0
  foreach box $blocks {
    lassign $box bx0 by0 bx1 by1
    if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
      set over_block 1
      break
    }
  }
  if {$over_block} {
    odb::dbFill_destroy $fill
    incr in_blocks
    continue
  }
  if {![dict exists $boxes $layer]} {
    incr kept
    continue
  }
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
puts "Fill: $removed shapes taken out of the obstructions, $in_blocks out of the blocks, $kept kept"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
