# Hand-off parasitics of one corner

read_db $::env(VIEWS_DB)
set design [[ord::get_db_block] getName]
puts "Extracting $design at the $::env(VIEWS_CORNER) corner with $::env(VIEWS_RULES)"

define_process_corner -ext_model_index 0 $::env(VIEWS_CORNER)
extract_parasitics -ext_model_file $::env(VIEWS_RULES)

# The kit's rules are nominal only, so the slow and fast corners scale the capacitance, as sign-off's corners do
adjust_rc -cc_factor $::env(VIEWS_CAP_FACTOR) -gndc_factor $::env(VIEWS_CAP_FACTOR)
puts "Capacitance scaled by $::env(VIEWS_CAP_FACTOR)"
write_spef $::env(VIEWS_OUT)/${design}_$::env(VIEWS_CORNER).spef
puts "Parasitics written"
