# Keep-out and legalization report of a placed level

# Inputs: PLACE_RESULTS, the level's results folder (3_3_place_gp.odb, 3_4_place_resized.odb, 3_5_place_dp.odb)
set results $::env(PLACE_RESULTS)
foreach stage {3_3_place_gp 3_4_place_resized 3_5_place_dp} {
  if {![file exists $results/$stage.odb]} {
    error "missing $results/$stage.odb"
  }
}

proc um {value} {
  return [format %.1f [expr {$value / double($::dbu)}]]
}

# Positions of every standard cell in a database
proc positions {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set ::dbu [$block getDbUnitsPerMicron]
  set result [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    dict set result [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return [list $block $result]
}

# Keep-out: the hard placement blockage at the north-east corner
lassign [positions $results/3_3_place_gp.odb] gp_block gp
set keepout ""
set core [$gp_block getCoreArea]
foreach blockage [$gp_block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} {
    set keepout $box
  }
}
if {$keepout eq ""} {
  error "no hard placement blockage at the north-east corner"
}
puts "Keep-out: x [um [$keepout xMin]] to [um [$keepout xMax]], y [um [$keepout yMin]] to [um [$keepout yMax]] um"

# Cells that global placement left overlapping the keep-out, and how far in
set overlapping {}
foreach inst [$gp_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > [$keepout xMin] && [$box yMax] > [$keepout yMin] && [$box xMin] < [$keepout xMax]} {
    set depth [expr {min([$box xMax] - [$keepout xMin], [$box yMax] - [$keepout yMin])}]
    lappend overlapping [list [$inst getName] $depth]
  }
}

# Legalization moves, from the resized placement to the legal one
lassign [positions $results/3_4_place_resized.odb] resized_block resized
lassign [positions $results/3_5_place_dp.odb] legal_block legal
set moves {}
dict for {name place} $legal {
  if {![dict exists $resized $name]} {
    continue
  }
  lassign [dict get $resized $name] x0 y0
  lassign $place x1 y1 master
  lappend moves [list [expr {abs($x1 - $x0) + abs($y1 - $y0)}] $name $master $x0 $y0 $x1 $y1]
}
set moves [lsort -integer -decreasing -index 0 $moves]
if {[llength $moves] == 0} {
  error "no cell in both the resized and the legal placement"
}

puts "Cells overlapping the keep-out after global placement: [llength $overlapping]"
set deepest 0
set worst_move 0
foreach item $overlapping {
  lassign $item name depth
  set deepest [expr {max($deepest, $depth)}]
  foreach move $moves {
    if {[lindex $move 1] eq $name} {
      set worst_move [expr {max($worst_move, [lindex $move 0])}]
      break
    }
  }
}
puts "Deepest overlap: [um $deepest] um; their largest legalization move: [um $worst_move] um"

puts "Largest legalization moves (Manhattan, um):"
foreach move [lrange $moves 0 9] {
  lassign $move distance name master x0 y0 x1 y1
  puts "  [um $distance]  $name ($master) from ([um $x0], [um $y0]) to ([um $x1], [um $y1])"
}
