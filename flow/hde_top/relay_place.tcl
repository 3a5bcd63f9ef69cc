# Map relay stages held in their regions for global placement
#
# Each stage's cells stand in their own region (relay_regions.tcl) while the rest of the top is placed, held FIRM, so
# that the global placer places the rest around them and does not move them. The registers go in columns in name order, a
# word's bits one above the other, and the gates where the nets to their neighbours are shortest: each gate moves to
# the mean place of the other cells on its nets, round after round, inside its own region. Cells overlap until
# legalization, which the fences hold inside the regions (relay_fences.tcl).

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_site [[lindex [$block getRows] 0] getSite]
set row_pitch [$row_site getHeight]
set site_pitch [$row_site getWidth]
set stages {u_map_input u_map_relay0 u_map_relay1 u_map_relay2 u_map_relay3}

# Regions, and each cell's stage
array unset ::relay_box
array unset ::relay_stage
foreach stage $stages {
  set group [$block findGroup "${stage}_cells"]
  set region [$block findRegion "${stage}_region"]
  if {$group eq "NULL" || $region eq "NULL"} {
    error "relay place: no group or region for $stage"
  }
  set box [lindex [$region getBoundaries] 0]
  set ::relay_box($stage) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach inst [$group getInsts] {
    set ::relay_stage($inst) $stage
  }
}

# Registers in columns, in name order
array unset ::relay_x
array unset ::relay_y
set gates {}
foreach stage $stages {
  lassign $::relay_box($stage) x1 y1 x2 y2
  set registers {}
  foreach inst [[$block findGroup "${stage}_cells"] getInsts] {
    if {[[$inst getMaster] isSequential]} {
      lappend registers [list [$inst getName] $inst]
    } else {
      lappend gates $inst
      set ::relay_x($inst) [expr {($x1 + $x2) / 2.0}]
      set ::relay_y($inst) [expr {($y1 + $y2) / 2.0}]
    }
  }
  set rows [expr {($y2 - $y1) / $row_pitch}]
  set columns [expr {int(ceil([llength $registers] / double($rows)))}]
  set column_pitch [expr {($x2 - $x1) / $columns}]
  set index 0
  foreach pair [lsort -dictionary -index 0 $registers] {
    set inst [lindex $pair 1]
    set ::relay_x($inst) [expr {$x1 + ($index / $rows + 0.5) * $column_pitch}]
    set ::relay_y($inst) [expr {$y1 + ($index % $rows + 0.5) * $row_pitch}]
    incr index
  }
}

# Each gate's nets to cells of its own stage, nets of at most 16 pins only
# Cells of the neighbouring stages stand far outside the region and would pull whole rows of gates onto its edge.
array unset ::relay_nets
foreach inst $gates {
  set ::relay_nets($inst) {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 16} {
      continue
    }
    set others {}
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [info exists ::relay_stage($neighbour)]
          && $::relay_stage($neighbour) eq $::relay_stage($inst)} {
        lappend others $neighbour
      }
    }
    if {[llength $others] > 0} {
      lappend ::relay_nets($inst) $others
    }
  }
}

# Move the gates, 40 rounds
for {set round 0} {$round < 40} {incr round} {
  foreach inst $gates {
    set count [llength $::relay_nets($inst)]
    if {$count == 0} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach others $::relay_nets($inst) {
      set net_x 0.0
      set net_y 0.0
      foreach other $others {
        set net_x [expr {$net_x + $::relay_x($other)}]
        set net_y [expr {$net_y + $::relay_y($other)}]
      }
      set sum_x [expr {$sum_x + $net_x / [llength $others]}]
      set sum_y [expr {$sum_y + $net_y / [llength $others]}]
    }
    lassign $::relay_box($::relay_stage($inst)) x1 y1 x2 y2
    set ::relay_x($inst) [expr {min(max($sum_x / $count, $x1), $x2)}]
    set ::relay_y($inst) [expr {min(max($sum_y / $count, $y1), $y2)}]
  }
}

# Hold the cells on sites and rows inside their regions
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set held 0
foreach inst [array names ::relay_stage] {
  lassign $::relay_box($::relay_stage($inst)) x1 y1 x2 y2
  set width [[$inst getMaster] getWidth]
  set x [expr {min(max(round($::relay_x($inst)) - $width / 2, $x1), $x2 - $width)}]
  set y [expr {min(max(round($::relay_y($inst)) - $row_pitch / 2, $y1), $y2 - $row_pitch)}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_pitch) * $site_pitch}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_pitch) * $row_pitch}]
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr held
}
puts "Relay place: $held cells held in their stages' regions for global placement"

# Decap in relay 3's region: one sg13g2_decap_8 in every row, held there outside the stage's group, as the other fixed
# decap is (relay_fences.tcl)
# Relay 3's registers, the logic before them and the repair's buffers on their nets fill the region's lower rows: at
# 60% the routed top of c4e508d kept a 50 um square there 94% full with 1.66% decap, and the repair stage's decap
# found no free site. One decap_8 a row gives the region about 8% of its area in decap before the cells are placed.
set decap_master [[ord::get_db] findMaster sg13g2_decap_8]
if {$decap_master eq "NULL"} {
  error "relay place: no sg13g2_decap_8 master"
}
set decap_width [$decap_master getWidth]
lassign $::relay_box(u_map_relay3) x1 y1 x2 y2
set taken [dict create]
foreach inst [$block getInsts] {
  if {[info exists ::relay_stage($inst)] || ![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} {
    continue
  }
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_pitch} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}
set decaps 0
set row 0
for {set y $y1} {$y + $row_pitch <= $y2} {incr y $row_pitch} {
  # Alternate between the region's west and east ends, and step along past any fixed cell
  set x [expr {$row % 2 == 0 ? $x1 + $site_pitch : $x2 - $decap_width - $site_pitch}]
  set step [expr {$row % 2 == 0 ? $site_pitch : -$site_pitch}]
  set placed 0
  while {$x >= $x1 && $x + $decap_width <= $x2} {
    set free 1
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        if {$x < [lindex $span 1] && $x + $decap_width > [lindex $span 0]} {
          set free 0
        }
      }
    }
    if {$free} {
      set decap [odb::dbInst_create $block $decap_master "relay3_decap_$row"]
      $decap setOrient [dict get $row_orient $y]
      $decap setLocation $x $y
      $decap setPlacementStatus FIRM
      incr decaps
      set placed 1
      break
    }
    incr x $step
  }
  if {!$placed} {
    error "relay place: no free site for a decap in relay 3's row at [expr {$y / 1000.0}] um"
  }
  incr row
}
global_connect
puts "Relay place: $decaps sg13g2_decap_8 held in relay 3's region, one a row"
