# Limit fixes on the routed ECO

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
load_design 5_4_eco.odb 5_route.sdc
load_timing_modes
set_pad_load 0.0
set block [ord::get_db_block]

# pins that the sign-off corners take over a limit
set misses {}
set in [open $::env(ECO_MISSES) r]
while {[gets $in line] >= 0} {
  lassign $line check pin corner value limit
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 5 "ECO: no pin $pin"
  }
  dict set misses $pin [list $check $iterm]
}
close $in
utl::report "ECO: [dict size $misses] pins over a limit"

set before [cell_states]
remove_fillers
global_route -start_incremental

# Give each driver over a limit, and each slow driver on a path near its
# clock, the next stronger size.
set sized {}
dict for {pin entry} $misses {
  lassign $entry check iterm
  if {![$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE"} {
    utl::error FLW 8 "ECO: $pin over its $check limit is not on a core cell"
  }
  if {[dict exists $sized $name]} {
    continue
  }
  set stronger [stronger_master $master]
  if {$stronger eq "" && $check eq "drive"} {
    utl::report "ECO: no stronger cell for $name ($master), left as it is"
    continue
  }
  if {$stronger eq ""} {
    utl::error FLW 1 "ECO: no stronger cell for $name ($master)"
  }
  utl::report "ECO: $name from $master to $stronger ($check at $pin)"
  replace_cell $name $stronger
  dict set sized $name 1
}

# An input over its slew limit sits at the end of a long wire: put a buffer
# in front of it, and of the antenna diodes beside it, which must stay on the
# memory pin's net.
set added 0
dict for {pin entry} $misses {
  lassign $entry check iterm
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {$check eq "antenna"} {
    continue
  }
  if {$check ne "slew"} {
    utl::error FLW 9 "ECO: input $pin over a $check limit"
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getType] ne "CORE"} {
    utl::error FLW 7 "ECO: no core cell drives $pin"
  }
  lassign [$iterm getAvgXY] found x y
  set pins [list $pin]
  foreach other [[$iterm getNet] getITerms] {
    lassign [$other getAvgXY] found other_x other_y
    if {[[[$other getInst] getMaster] getName] eq "sg13g2_antennanp"
        && abs($other_x - $x) + abs($other_y - $y) < 40000} {
      lappend pins [$other getName]
    }
  }
  incr added
  utl::report "ECO: buffer in front of $pins"
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
    -buffer_name eco_slew_$added -net_name eco_slew_net_$added
}
detailed_placement
check_placement -verbose

# An input over the antenna ratio by the measure of the limit round gets a
# diode beside it, up to 60 um away where the rows are full.
set antenna_pins {}
dict for {pin entry} $misses {
  if {[lindex $entry 0] eq "antenna"} {
    lappend antenna_pins $pin
  }
}
if {$antenna_pins ne {}} {
  insert_input_diodes fix $::env(REPORTS_DIR)/input_diodes.rpt [diodes_wanted_at $antenna_pins] 60.0
}
reroute_changes $before

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_def $::env(RESULTS_DIR)/5_4_eco.def

# timing after the fixes
set report $::env(BUILD_DIR)/eco_timing.rpt
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_eco_fix.spef
foreach {corner scale} {slow 1.12 fast 0.88} {
  set copy $::env(RESULTS_DIR)/5_5_eco_fix_$corner.spef
  scale_spef $::env(RESULTS_DIR)/5_5_eco_fix.spef $copy $scale
  foreach scene [lmap item [get_scenes] {get_name $item}] {
    if {[string match *$corner $scene]} {
      read_spef -corner $scene $copy
    }
  }
}
report_scene_slack $report "after the limit fixes"
report_hold_area $report
