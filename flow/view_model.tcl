# Timing model of one corner

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DATABASE)

# The constraints are func's without the board drivers, because the model
# would otherwise count the driving cell of the clock port into every arc.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# read the corner's parasitics
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation

write_timing_model -library_name skiffwake_$::env(VIEW_CORNER) -cell_name skiffwake $::env(VIEW_OUTPUT)
puts "views: timing model of $::env(VIEW_CORNER) in $::env(VIEW_OUTPUT)"
