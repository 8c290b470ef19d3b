# Port slacks of one corner, either from the timing model in the board-level
# wrapper (VIEW_SIDE=model) or from the flat routed chip with its parasitics
# (VIEW_SIDE=flat), both under func's constraints without the board drivers.
# Writes one line a port: name, worst setup slack, worst hold slack (ns, or
# "none" where no path is timed), for views_compare.py to compare.

set side $::env(VIEW_SIDE)
if {$side eq "model"} {
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
  read_lef $::env(VIEW_LEF)
  read_liberty $::env(VIEW_LIB)
  read_verilog $::env(VIEW_WRAPPER)
  link_design skiffwake_board
} elseif {$side eq "flat"} {
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
  read_db $::env(VIEW_DATABASE)
} else {
  puts "views_compare: ERROR unknown side $side"
  exit 1
}
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
if {$side eq "flat"} {
  read_spef $::env(VIEW_SPEF)
}

proc worst {port direction delay} {
  set key [expr {$direction eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $key $port -path_delay $delay -group_path_count 1]
  set slacks [lmap end $ends { get_property $end slack }]
  if {![llength $slacks]} {
    return none
  }
  return [format %.4f [tcl::mathfunc::min {*}$slacks]]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set out [open $::env(VIEW_OUTPUT) w]
set count 0
foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
  if {$port in $clock_ports} {
    continue
  }
  set object [get_ports $port]
  set direction [get_property $object direction]
  puts $out "$port $direction [worst $object $direction max] [worst $object $direction min]"
  incr count
}
close $out
puts "views_compare: $side side, $count ports written to $::env(VIEW_OUTPUT)"
