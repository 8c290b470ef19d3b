# Slews behind held inputs

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DATABASE)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# List the late and early slews at the loads of every output that a held
# input has an arc to, for the model's session to take over. The sign-off
# timer counts the arc from a held net with that net's full slew, but the
# program that writes the models treats the net as ideal, which put the
# spi_sclk tree behind the test clock mux 12 ps early at the slow corner.
# Loads are listed rather than drivers, so that the wire's share stays.
set out [open $::env(VIEW_OUTPUT) w]
set count 0
foreach cell [get_cells *] {
  set held {}
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      lappend held $pin
    }
  }
  if {![llength $held]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      continue
    }
    set arcs 0
    foreach input $held {
      incr arcs [llength [get_timing_edges -from $input -to $pin]]
    }
    if {!$arcs} {
      continue
    }
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      puts $out [format "%s %.6f %.6f %.6f %.6f" [get_full_name $load] \
        [get_property $load slew_max_rise] [get_property $load slew_max_fall] \
        [get_property $load slew_min_rise] [get_property $load slew_min_fall]]
      incr count
    }
  }
}
close $out
puts "views: $count pins behind held inputs in $::env(VIEW_OUTPUT)"
