# Shift power and static drop

set stage $::env(IR_STAGE)
set work $::env(IR_WORK)

if {$stage eq "power"} {
  # read the layout at the typical corner
  foreach lib $::env(IR_LIBS) {
    read_liberty $lib
  }
  read_db $::env(IR_DATABASE)
  set_cmd_units -time ns -capacitance pF -resistance kOhm

  # extract the routed wires unless a SPEF is given
  set spef $::env(IR_SPEF)
  if {$spef eq ""} {
    set spef $work/typical.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(IR_RULES)
    write_spef $spef
  }
  read_spef $spef
  report_parasitic_annotation

  # apply the shift mode
  read_sdc $::env(IR_SDC)
  set_propagated_clock [all_clocks]

  # Hold every tester input still but the scan inputs, which change once per
  # shift of their group.
  set_power_activity -input -density 0.0
  set_power_activity -input_ports [get_ports $::env(IR_SCAN_INPUTS)] \
    -density [expr {1.0 / [get_property [get_clocks clk_shift0] period]}]

  # Give each group gate output the activity of its own clock. Left alone, the
  # timer passes the whole test clock through the gate. The generated waveforms
  # are only known once they are updated.
  sta::update_generated_clks
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      set waveform [$clock waveform]
      if {[llength $waveform] != 2 || [$clock period] <= 0} {
        puts "no waveform for [get_name $clock]"
        exit 1
      }
      set_power_activity -pins [$clock sources] -density [expr {2.0 / [get_property $clock period]}] \
        -duty [expr {([lindex $waveform 1] - [lindex $waveform 0]) / [$clock period]}]
    }
  }

  # Each scan flop output toggles once per pulse of its group clock. The memory
  # outputs and the stagger counter are taken to do the same on their fastest
  # clock.
  set counts {}
  set unclocked {}
  set spares 0
  foreach flop [all_registers -cells -edge_triggered] {
    set period 0.0
    foreach pin [get_pins -of_objects $flop -filter "is_clock == 1"] {
      foreach clock [get_property $pin clocks] {
        set own [get_property $clock period]
        if {$period == 0.0 || $own < $period} {
          set period $own
          set name [get_name $clock]
        }
      }
    }
    # Spare flops have their clock tied low and never switch.
    if {$period == 0.0 && [string match spare_* [get_full_name $flop]]} {
      incr spares
      continue
    }
    if {$period == 0.0} {
      lappend unclocked [get_full_name $flop]
      continue
    }
    if {[llength [get_pins -quiet -of_objects $flop -filter "name == SCE"]]} {
      set kind scan
    } elseif {[string match $::env(IR_MEMORY) [get_property $flop ref_name]]} {
      set kind memory
    } else {
      set kind other
    }
    dict incr counts "$kind $name"
    set_power_activity -pins [get_pins -of_objects $flop -filter "direction == output"] \
      -density [expr {1.0 / $period}]
  }
  puts "flops without a clock: [llength $unclocked] [lrange $unclocked 0 4]"

  # write the power and box of every instance
  report_power -digits 4 > $work/power.rpt
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set table [open $work/instances.tsv w]
  foreach inst [sta::network_leaf_instances] {
    set placed [sta::sta_to_db_inst $inst]
    set master [$placed getMaster]
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        set signals 1
        break
      }
    }
    set box [$placed getBBox]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [$master getName] \
      [$master getType] $signals [lindex [sta::instance_power $inst [sta::cmd_scene]] 3] \
      {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]] \t]
  }
  close $table

  set result [open $::env(IR_RESULT) w]
  foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
    puts $result "$name [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]"
  }
  dict for {key count} $counts {
    puts $result "flops $key $count"
  }
  puts $result "unclocked [llength $unclocked]"
  puts $result "spare $spares"
  puts $result "done"
  close $result
  exit 0
}

# One supply net, fed at its points only. No Liberty is read, so every
# instance draws exactly the power given to it here.
read_db $::env(IR_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $::env(IR_NET)]
if {$net eq "NULL"} {
  puts "no net $::env(IR_NET)"
  exit 1
}

# take the kit's resistances
foreach {layer ohms} $::env(IR_OHMS) {
  [$tech findLayer $layer] setResistance $ohms
}

# set the supplies
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage $::env(IR_VOLTS)
  } elseif {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}

# load the instance powers
set powers [dict create]
set stream [open $::env(IR_POWERS)]
while {[gets $stream line] >= 0} {
  dict set powers {*}[split $line \t]
}
close $stream
set given 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $powers $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $powers $name]
    incr given
  }
}
puts "instances with power: $given of [dict size $powers]"

# Turn the net's pins into plain wires, because the solver feeds a net over
# every pin it has. The feed points then become the only pin.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net feed]
}
set dbu [$block getDbUnitsPerMicron]
set pin [odb::dbBPin_create $port]
set stem $::env(IR_STEM)
set feeds [open $stem.feeds w]
puts $feeds "units $dbu [$net getSigType]"
foreach source $::env(IR_SOURCES) stretched $::env(IR_STRETCHED) {
  lassign $source layer x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]

  # find the wire under the point
  set under {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer
          && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
        set under [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        break
      }
    }
    if {$under ne {}} {
      break
    }
  }
  if {$under eq {}} {
    puts "feed point $source lies on no wire of $::env(IR_NET)"
    exit 1
  }

  # a square as wide as the wire, inside it
  lassign $under left bottom right top
  set width [expr {min($right - $left, $top - $bottom)}]
  set xmin [expr {min(max($x - $width / 2, $left), $right - $width)}]
  set ymin [expr {min(max($y - $width / 2, $bottom), $top - $width)}]
  set shape [list $xmin $ymin [expr {$xmin + $width}] [expr {$ymin + $width}]]
  if {$stretched ne ""} {
    set shape $stretched
  }
  odb::dbBox_create $pin [$tech findLayer $layer] {*}$shape
  puts $feeds [join [list $layer {*}$shape {*}$under] \t]
}
close $feeds
$pin setPlacementStatus FIRM

# solve
analyze_power_grid -net $::env(IR_NET) -voltage_file $stem.voltage.csv -enable_em -em_outfile $stem.current.csv
puts "done"
