# Keep-out and legalization check of the placed top
#
# Fails when any standard cell of the global placement stage's database (3_3_place_gp.odb) overlaps the keep-out, the
# hard placement blockage at the north-east corner of the core, or when that blockage is missing. Reports the deepest
# overlap and the largest legalization moves, from the resized placement (3_4) to the legal one (3_5).
#
# Inputs: PLACE_RESULTS, the level's results folder (3_3_place_gp.odb, 3_4_place_resized.odb, 3_5_place_dp.odb);
# CHECK_CASE, optional, a script that changes the global placement's block ($block, $dbu) before it is measured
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

# The global placement, with the bad input's change if one is given
set gp_db [odb::dbDatabase_create]
odb::read_db $gp_db $results/3_3_place_gp.odb
set block [[$gp_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "Applying $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}
set gp_block $block

# Keep-out: the hard placement blockage at the north-east corner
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

# Verdict: global placement leaves no cell in the keep-out
if {[llength $overlapping] > 0} {
  foreach item [lrange [lsort -integer -decreasing -index 1 $overlapping] 0 9] {
    lassign $item name depth
    puts "  $name overlaps the keep-out by [um $depth] um"
  }
  error "FAIL: [llength $overlapping] cells overlap the keep-out after global placement"
}
puts "PASS: no cell overlaps the keep-out after global placement"
