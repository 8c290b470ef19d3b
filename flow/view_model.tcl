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

# take the sign-off timer's slews behind held inputs
set file [open $::env(VIEW_HELD_SLEWS)]
set count 0
foreach line [split [read $file] \n] {
  if {[llength $line] == 0} {
    continue
  }
  set slews [lrange $line 1 end]
  set pin [get_pins -quiet [lindex $line 0]]
  if {[llength $slews] != 4 || ![llength $pin] || [lsearch -not [lmap slew $slews { string is double -strict $slew }] 1] >= 0} {
    puts "views: ERROR cannot use '$line' of $::env(VIEW_HELD_SLEWS)"
    exit 1
  }
  foreach slew $slews {min_max edge} {-max -rise -max -fall -min -rise -min -fall} {
    set_assigned_transition $edge $min_max $slew $pin
  }
  incr count
}
close $file
puts "views: $count slews of the sign-off timer assigned"

# Measure what each asynchronous input needs against its budget: the arrival
# at every end of its paths plus the check there, with no clock latency. The
# model writer subtracts the latency of the capturing flops instead, which
# the chip's set_max_delay -ignore_clock_latency does not.
set figures [open $::env(VIEW_FIGURES) w]
foreach port $::env(VIEW_ASYNC_INPUTS) {
  set ends [find_timing_paths -from [get_ports $port] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {![llength $ends]} {
    puts "views: ERROR no timed path from $port"
    exit 1
  }
  foreach end $ends {
    set clock [$end target_clk]
    set clock [expr {$clock eq "NULL" ? "-" : [get_name $clock]}]
    set need [expr {([$end data_arrival_time] + [$end margin]) * 1e9}]
    puts $figures [format "%s %s %.5f %s" $port $clock $need [get_full_name [get_property $end endpoint]]]
  }
  puts "views: [llength $ends] path ends of $port measured"
}
close $figures

write_timing_model -library_name skiffwake_$::env(VIEW_CORNER) -cell_name skiffwake $::env(VIEW_OUTPUT)
puts "views: timing model of $::env(VIEW_CORNER) in $::env(VIEW_OUTPUT)"
