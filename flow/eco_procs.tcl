# Routed-design ECO procedures

# place and size of every cell, to find what the repairs touch
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

source [file join [file dirname [info script]] input_diodes.tcl]

# Reroute each net whose cells were added, resized or moved since the
# snapshot, then repair antennas, give each input of a top-metal or memory
# net a diode beside it, and put the filler cells back.
proc reroute_changes {before} {
  set block [ord::get_db_block]
  set touched {}
  dict for {name state} [cell_states] {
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

  set drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  route_and_repair_antennas $drc

  # Diodes beside the inputs of top-metal and memory nets (input_diodes.tcl);
  # the nets that get one are routed again, and a round repeats while a new
  # route reaches the top metals without them, three rounds at most. The
  # global router's jumpers take a few nets up in each round, so some inputs
  # can stay without one: the antenna measure of the limit rounds that
  # follow (backend.mk) judges them.
  for {set round 1} {1} {incr round} {
    set missing [inputs_to_mend]
    if {$missing eq {}} {
      break
    }
    if {$round > 3} {
      utl::warn FLW 952 "ECO: [llength $missing] inputs still without a diode after three rounds"
      break
    }
    global_route -start_incremental
    set nets [insert_input_diodes eco $::env(REPORTS_DIR)/input_diodes.rpt]
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    utl::report "ECO: diode round $round, [llength $nets] nets to reroute"
    global_route -end_incremental
    route_and_repair_antennas $drc
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

# detailed routing, then up to three rounds of the router's antenna repair
proc route_and_repair_antennas {drc} {
  detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
  }
}

# the next stronger cell of the same function, as sg13g2_buf_1 to sg13g2_buf_2
proc stronger_master {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> base drive]} {
    return ""
  }
  foreach next {2 4 8 16} {
    if {$next > $drive && [[ord::get_db] findMaster ${base}_$next] ne "NULL"} {
      return ${base}_$next
    }
  }
  return ""
}

# copy of a SPEF with its capacitance unit scaled
proc scale_spef {from to scale} {
  set in [open $from r]
  set out [open $to w]
  set found 0
  while {!$found && [gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [format %.4f [expr {$value * $scale}]] $unit"
      set found 1
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
  if {!$found} {
    utl::error FLW 3 "ECO: no C_UNIT line in $from"
  }
}
