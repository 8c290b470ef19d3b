# Parasitics of the routed chip

read_db $::env(VIEW_DATABASE)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $::env(VIEW_OUTPUT)
puts "views: parasitics with [file tail $::env(VIEW_RULES)] in $::env(VIEW_OUTPUT)"
