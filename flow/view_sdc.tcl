# Constraints of one mode as the routed chip reads them

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DATABASE)
read_sdc $::env(VIEW_SDC)

# The clock tree is built, so the clocks are propagated as sign-off times them.
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(VIEW_OUTPUT)
puts "views: [llength [all_clocks]] clocks of [file rootname [file tail $::env(VIEW_SDC)]] in $::env(VIEW_OUTPUT)"
