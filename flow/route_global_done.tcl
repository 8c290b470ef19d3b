# Diodes after the repairs, then timing and congestion at global route

source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] input_diodes.tcl]

# The repairs at global route put buffers on memory nets after the memory
# diodes went in, and take nets onto the top metals. Each input that wants a
# diode (input_diodes.tcl) gets one now, while the rows have room, and its
# net is routed again.
set diode_report $::env(BUILD_DIR)/input_diodes_grt.rpt
file delete $diode_report
global_route -start_incremental
insert_input_diodes grt $diode_report
global_route -end_incremental

set report $::env(BUILD_DIR)/grt_timing.rpt
file delete $report

estimate_parasitics -global_routing
report_scene_slack $report "after global routing and repair"
report_hold_area $report
report_clock_tree $report
set_mode func
