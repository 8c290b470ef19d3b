# Routed-design ECO

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] modes.tcl]
load_design 5_route.odb 5_route.sdc
load_timing_modes
set_pad_load 0.0
set report $::env(BUILD_DIR)/eco_timing.rpt
file delete $report
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_4_eco.spef

# extract the routed wires for timing
proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# place and size of every cell, to find what the repairs touch
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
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

# The metal fill, which this extraction leaves out, took up to 0.97 ns from
# one setup path of release 1.4 (make fill-timing), whose VIEW bits run on
# nets of up to 0.37 pF across the core into the SPI read mux. Long nets get
# repeaters, and setup is repaired to a margin before hold. The repeaters are
# sized against half the capacitance limit and placed every 400 um, since
# one repeater every 600 um drove up to 346 fF of routed wire, 300 allowed.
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

# Reroute each net whose cells were added, resized or moved.
set after [cell_states]
set touched {}
dict for {name state} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "ECO: [dict size $touched] nets to reroute"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1

# antenna repair, then filler cells and supply pins
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

extract_routed $spef
report_scene_slack $report "after the ECO"
report_hold_area $report
report_clock_tree $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
