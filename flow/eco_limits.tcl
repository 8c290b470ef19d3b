# Slew and load limits of the routed ECO at a sign-off corner

source [file join [file dirname [info script]] eco_procs.tcl]

# Sign-off extracts with the extractor and rules used here, and takes the
# slow corner at 1.12 times the extracted capacitance and the fast one at
# 0.88 times. The routed ECO's own extraction gave the long wires about half
# of this resistance, so its slews could not be trusted near a limit.
set corner $::env(ECO_CORNER)
set platform $::env(PLATFORM_DIR)
set memory $::env(SRAM_LIB_STEM)
set views {
  slow_1p08V_125C {1.12 stdcell_slow_1p08V_125C io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ_1p20V_25C   {1.00 stdcell_typ_1p20V_25C io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast_1p32V_m40C {0.88 stdcell_fast_1p32V_m40C io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] scale cells pads sram
set libs [list $platform/lib/sg13g2_$cells.lib $platform/lib/sg13g2_$pads.lib ${memory}_$sram.lib]

# read the layout
foreach lib $libs {
  read_liberty $lib
}
foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70} {
  read_lef $platform/lef/$lef.lef
}
read_lef $::env(SRAM_LEF)
read_def $::env(ECO_DEF)

# extract once for all corners
set nominal $::env(ECO_LIMITS_DIR)/nominal.spef
if {![file exists $nominal]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $nominal.new
  file rename $nominal.new $nominal
}

# every mode at this corner, with the loads raised by the margin
set margin $::env(ECO_LIMIT_MARGIN)
set ::clock_tree_built 1
set spef $::env(ECO_LIMITS_DIR)/$corner.spef
scale_spef $nominal $spef [expr {$scale * $margin}]
foreach mode {func mbist shift capture} {
  read_sdc -mode $mode $::env(PROJECT_DIR)/sdc/$mode.sdc
  define_scene $mode -mode $mode -liberty $libs
  read_spef -corner $mode $spef
}

# Write each pin over a limit, leaving out ports and the board-facing pins
# of the pads, whose loads sign-off holds to their tables.
set report $::env(ECO_LIMITS_DIR)/$corner.rpt
report_check_types -max_slew -max_capacitance -violators > $report
set in [open $report r]
set out [open $::env(ECO_LIMITS_DIR)/$corner.txt w]
set check ""
set count 0
while {[gets $in line] >= 0} {
  if {[regexp {^max (slew|capacitance)$} $line -> check]} {
    continue
  }
  if {![string match "*(VIOLATED)*" $line] || [string first / [lindex $line 0]] < 0} {
    continue
  }
  if {$check eq "" || ![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+ \(VIOLATED\)} $line -> pin limit value]} {
    utl::error FLW 4 "unread line in $report: $line"
  }
  set cell [get_cells -of_objects [get_pins $pin]]
  if {[llength $cell] != 1} {
    utl::error FLW 5 "no pin $pin from $report"
  }
  if {[[[sta::sta_to_db_inst $cell] getMaster] isPad]} {
    continue
  }
  puts $out "$check $pin $corner $value $limit"
  incr count
}
close $in
close $out
puts "eco limits: $corner, $count pins over a slew or capacitance limit with a margin of $margin"

# The metal fill adds capacitance to long wires, and their weak drivers then
# slow the most: on one layout it took 0.59 ns from the VIEW paths into the
# SPI read mux. At the slow corner, each data driver that slews over 0.35 ns
# on a path within 0.8 ns of its clock is listed for one size up.
if {$corner eq "slow_1p08V_125C"} {
  set paths $::env(ECO_LIMITS_DIR)/paths.rpt
  report_checks -path_delay max -slack_max 0.8 -group_path_count 1000 -endpoint_path_count 1 \
    -scenes func -fields {cap slew fanout} -digits 3 > $paths
  set in [open $paths r]
  set out [open $::env(ECO_LIMITS_DIR)/drive.txt w]
  set drivers {}
  while {[gets $in line] >= 0} {
    if {![regexp {^\s+\d+\s+\S+\s+(\S+)\s+\S+\s+\S+\s+[\^v]\s+(\S+)\s+\((\S+)\)$} $line -> slew pin master]} {
      continue
    }
    if {$slew <= 0.35 || [dict exists $drivers $pin]} {
      continue
    }
    set cell [get_cells -of_objects [get_pins $pin]]
    if {[[[sta::sta_to_db_inst $cell] getMaster] getType] ne "CORE"} {
      continue
    }
    dict set drivers $pin 1
    puts $out "drive $pin $corner $slew 0.35"
  }
  close $in
  close $out
  puts "eco limits: $corner, [dict size $drivers] slow drivers on paths within 0.8 ns of their clock"
}
