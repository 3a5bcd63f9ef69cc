# Scan flop swap

# Find the synchronizer and test-input flops, which stay plain and out of the chains
set block [ord::get_db_block]
set excluded {}
foreach pattern [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}] {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [string match sg13g2_df* [[$inst getMaster] getName]]} {
      lappend excluded [get_cells [string map {[ \[ ] \]} [$inst getName]]]
    }
  }
}

# Swap every other flop for its mux-D scan twin; the chains are stitched after placement
# scan_replace passes over dont_touch cells, so the excluded flops are held only for this step.
if {[llength $excluded] > 0} {
  set_dont_touch $excluded
}
set_dft_config -clock_mixing clock_mix
scan_replace
if {[llength $excluded] > 0} {
  unset_dont_touch $excluded
}

# Count the flops
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $master]} {
    incr plain_flops
  }
}
puts "Scan flops: $scan_flops, plain flops: $plain_flops, of which [llength $excluded] are kept out of the chains"
if {$scan_flops == 0 || $plain_flops != [llength $excluded]} {
  error "scan_replace left $plain_flops plain flops, expected [llength $excluded]"
}
