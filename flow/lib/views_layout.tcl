# Hand-off abstract and netlists

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set design [$block getName]
set out $::env(VIEWS_OUT)
puts "Writing the abstract and netlists of $design from $::env(VIEWS_DB)"

# Abstract, with every layer that the level uses obstructed over its outline, as the flow writes the lane's
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# Find the masters without a signal pin: fill, decap and the like
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $physical $name]} {
    continue
  }
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    dict set physical $name 1
  }
}
puts "Physical-only masters: [lsort [dict keys $physical]]"

# Final netlist without them, as the flow writes its own
write_verilog -remove_cells [dict keys $physical] $out/$design.v

# Netlist for LVS, with the supply pins and every physical cell
write_verilog -include_pwr_gnd $out/${design}_lvs.v
puts "Ports: [llength [$block getBTerms]], instances: [llength [$block getInsts]]"
