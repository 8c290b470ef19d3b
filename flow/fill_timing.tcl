# Slack of one mode and corner with given parasitics

foreach lib $::env(FILL_LIBS) {
  read_liberty $lib
}
read_db $::env(FILL_DATABASE)
read_sdc $::env(FILL_SDC)
set_propagated_clock [all_clocks]

# list the nets of the clock network and stop
if {[info exists ::env(FILL_CLOCK_NETS)]} {
  set out [open $::env(FILL_CLOCK_NETS) w]
  foreach net [sta::find_all_clk_nets] {
    puts $out [$net getName]
  }
  puts $out done
  close $out
  puts "fill_timing: clock nets in $::env(FILL_CLOCK_NETS)"
  exit
}

read_spef $::env(FILL_SPEF)
report_parasitic_annotation

proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  set slacks [lmap path $paths { get_property $path slack }]
  set slacks [lsearch -all -inline -not $slacks INF]
  if {![llength $slacks]} {
    return none
  }
  return [format %.4f [tcl::mathfunc::min {*}$slacks]]
}

# worst slack of all checks and of the output ports
set out [open $::env(FILL_OUTPUT) w]
puts $out "setup [worst max]"
puts $out "hold [worst min]"
puts $out "setup_outputs [worst max -to [all_outputs]]"
puts $out "hold_outputs [worst min -to [all_outputs]]"
puts $out "done"
close $out
puts "fill_timing: $::env(FILL_OUTPUT) written"
