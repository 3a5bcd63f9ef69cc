# Hand-off constraints of one mode

# Read the mode's files as sign-off does, on the routed level with its slow parasitics, so that the port budgets
# find their reference registers after the tree
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
read_db $::env(VIEWS_DB)
set design [[ord::get_db_block] getName]
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
puts "Reading the $::env(VIEWS_MODE) constraints of $design"
foreach file $::env(VIEWS_SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]

# Write them out resolved, so that they stand without the helper that ports.sdc sources
write_sdc -no_timestamp -digits 4 $::env(VIEWS_OUT)/${design}_$::env(VIEWS_MODE).sdc
puts "Constraints of mode $::env(VIEWS_MODE) written"
