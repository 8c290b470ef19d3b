# Routed-design ECO

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
load_design 5_route.odb 5_route.sdc
load_timing_modes
set_pad_load 0.0
set report $::env(BUILD_DIR)/eco_timing.rpt
file delete $report $::env(REPORTS_DIR)/input_diodes.rpt
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_4_eco.spef

# Sign-off takes the slow corner at 1.12 times the extracted capacitance and
# the fast corner at 0.88 times, so each scene reads a copy of the SPEF with
# its unit scaled so.
set ::cap_scales {slow 1.12 fast 0.88}

# extract the routed wires and read them at each scene's corner
proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach {corner scale} $::cap_scales {
    set copy [file rootname $spef]_$corner.spef
    scale_spef $spef $copy $scale
    foreach scene [lmap item [get_scenes] {get_name $item}] {
      if {[string match *$corner $scene]} {
        read_spef -corner $scene $copy
      }
    }
  }
}

# end points that miss the hold margin in any scene, each with its worst slack
proc hold_misses {margin} {
  set misses {}
  foreach scene [lmap item [get_scenes] {get_name $item}] {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
        -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $misses $pin] || [dict get $misses $pin] > $slack} {
        dict set misses $pin $slack
      }
    }
  }
  return $misses
}

extract_routed $spef
report_scene_slack $report "routed"
report_clock_tree $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# repairs on the routed design
set before [cell_states]
remove_fillers
global_route -start_incremental
repair_design_helper

# The metal fill, which this extraction leaves out, couples most to long
# nets, such as the VIEW bits that cross the core into the SPI read mux. Long
# nets get a repeater every 400 um, sized against half the capacitance limit,
# and setup is repaired to a 0.5 ns margin before hold.
repair_design -max_wire_length 400 -cap_margin 50 -verbose
repair_timing -setup -setup_margin 0.5 -verbose
repair_timing_helper -hold

# Hold repair leaves a few ends every round. Put a delay cell in front of
# each one that still misses, one cell for each 0.3 ns of miss.
set added 0
dict for {pin slack} [hold_misses 0.05] {
  if {[get_property [get_pins $pin] direction] ne "input"} {
    continue
  }
  set cells [expr {max(1, int(ceil((0.1 - $slack) / 0.3)))}]
  for {set index 0} {$index < $cells} {incr index} {
    incr added
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] \
      -buffer_name eco_hold_$added -net_name eco_hold_net_$added
  }
}
utl::report "ECO: $added delay cells in front of ends that still missed hold"
detailed_placement
check_placement -verbose

reroute_changes $before

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_def $::env(RESULTS_DIR)/5_4_eco.def

extract_routed $spef
report_scene_slack $report "after the ECO"
report_hold_area $report
report_clock_tree $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
