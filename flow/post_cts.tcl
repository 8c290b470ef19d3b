# Timing repair after the clock tree

source [file join [file dirname [info script]] modes.tcl]
set report $::env(BUILD_DIR)/cts_timing.rpt
file delete $report

# Read the constraints again now that the tree is built, with the test
# modes beside func.
load_timing_modes
set_pad_load 1.6
estimate_parasitics -placement
report_clock_tree $report
report_scene_slack $report "after the tree"

# Repair the slew of the static test controls as if they were data. Their
# case analysis hides the slew from repair_design, so the buffer chains that
# synthesis left on test_mode and scan_en, across the die to the scan-out
# muxes and the memory enables, would keep a slew over the kit's limit.
set_mode func
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design_helper
set_case_analysis 0 [get_ports {test_mode scan_en}]

# repair setup and hold in every mode and corner
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_scene_slack $report "after repair"
report_hold_area $report
report_clock_tree $report
