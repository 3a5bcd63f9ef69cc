# Supply guard

# Check that every supply pin of every instance is on a supply net
set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr floating
    }
  }
}
if {$floating > 0} {
  error "$floating supply pins are not on a supply net"
}

# Check that each grid reaches its block pins, and every instance once the cells are placed
set placed [expr {[info exists check_placed_cells] && $check_placed_cells}]
foreach net {VDD VSS} {
  if {$placed} {
    check_power_grid -net $net
  } else {
    check_power_grid -net $net -floorplanning
  }
}
puts "Supplies: every supply pin is on a net, and VDD and VSS reach [expr {$placed ? {every instance} : {their block pins}}]"
