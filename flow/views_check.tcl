# Read-back of the hand-off views

set platform $::env(PLATFORM_DIR)
set check $::env(VIEW_CHECK)
puts "views_check: reading back $check view $::env(VIEW_ITEM)"

switch $check {
  model {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $::env(VIEW_LEF)
    read_liberty $::env(VIEW_LIB)

    # compare the pins of the abstract and the model
    set master [[ord::get_db] findMaster skiffwake]
    set lef_pins {}
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        dict set lef_pins [$term getName] [string tolower [$term getIoType]]
      }
    }
    set lib_pins [lmap pin [get_lib_pins */skiffwake/*] {
      if {[$pin is_bus]} continue
      get_name $pin
    }]
    set only_lef [lmap pin [dict keys $lef_pins] { if {$pin in $lib_pins} continue; set pin }]
    set only_lib [lmap pin $lib_pins { if {[dict exists $lef_pins $pin]} continue; set pin }]

    # Write a board-level wrapper that carries every pin of the chip to a
    # port of the same name, so that the chip's own constraints apply to it.
    set buses {}
    dict for {pin direction} $lef_pins {
      if {[regexp {^(\w+)\[(\d+)\]$} $pin -> name bit]} {
        dict lappend buses $name $bit
        dict set directions $name $direction
      } else {
        dict set buses $pin {}
        dict set directions $pin $direction
      }
    }
    set wrapper [open $::env(VIEW_WORK)/board_$::env(VIEW_ITEM).v w]
    puts $wrapper "module skiffwake_board ([join [dict keys $buses] {, }]);"
    dict for {name bits} $buses {
      set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
      puts $wrapper "  [dict get $directions $name] $range$name;"
    }
    puts $wrapper "  skiffwake u_chip ([join [lmap name [dict keys $buses] {format .%s(%s) $name $name}] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $::env(VIEW_WORK)/board_$::env(VIEW_ITEM).v
    link_design skiffwake_board

    # time the wrapper with func's constraints
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    set arcs [llength [[get_lib_cells */skiffwake] timing_arc_sets]]
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    report_checks -path_delay min_max -format end

    if {[llength $only_lef] || [llength $only_lib]} {
      puts "views_check: FAIL pins of the abstract alone: $only_lef, of the model alone: $only_lib"
    } elseif {$arcs == 0} {
      puts "views_check: FAIL the model has no timing arc"
    } else {
      puts [format "views_check: PASS %d pins as in the LEF, %d arcs, wrapper setup %.3f ns, hold %.3f ns" \
        [dict size $lef_pins] $arcs $setup $hold]
    }
  }

  netlist {
    # The supply netlist is linked to the LEF views alone, because the cells'
    # Liberty has no supply pins.
    foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70} {
      read_lef $platform/lef/$lef.lef
    }
    read_lef $::env(SRAM_LEF)
    if {$::env(VIEW_ITEM) ne "supply"} {
      foreach lib $::env(VIEW_LIBS) {
        read_liberty $lib
      }
    }
    read_verilog $::env(VIEW_NETLIST)
    link_design skiffwake
    set block [ord::get_db_block]

    # count the open supply pins
    set open 0
    foreach inst [$block getInsts] {
      foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
          incr open
        }
      }
    }

    # compare the instances with those of the flow's netlist, names unescaped
    set reference [open $::env(VIEW_REFERENCE)]
    set listed {}
    foreach {line name} [regexp -all -inline -line {^\s*[\w$]+\s+(\S+)\s*\(} [read $reference]] {
      dict set listed [string map {\\ {}} $name] 1
    }
    close $reference
    dict unset listed skiffwake
    set extra 0
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {[dict exists $listed $name]} {
        dict unset listed $name
      } else {
        incr extra
      }
    }
    set missing [dict size $listed]

    if {$missing || $extra} {
      puts "views_check: FAIL $missing instances of final.v missing, $extra others"
    } elseif {$::env(VIEW_ITEM) eq "supply" && $open} {
      puts "views_check: FAIL $open supply pins open"
    } elseif {$::env(VIEW_ITEM) eq "supply"} {
      puts "views_check: PASS [llength [$block getInsts]] instances as in final.v, every supply pin connected"
    } else {
      puts "views_check: PASS [llength [$block getInsts]] instances as in final.v, linked to the slow Liberty"
    }
  }

  spef {
    foreach lib $::env(VIEW_LIBS) {
      read_liberty $lib
    }
    read_db $::env(VIEW_DATABASE)
    read_spef $::env(VIEW_SPEF)

    # Count the unannotated drivers of routed nets alone. The pad nets join a
    # port, its bond pad and the pad cell by abutment and have no wire, and
    # the outputs of the spare cells are on no net at all.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set lines [split [sta::redirect_string_end] \n]
    set block [ord::get_db_block]
    set unwired 0
    set open_pins 0
    set routed {}
    foreach line $lines {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} {
        continue
      }
      set net NULL
      if {[regexp {^(.*)/([^/]+)$} $name -> inst pin] && [$block findInst $inst] ne "NULL"} {
        set net [[[$block findInst $inst] findITerm $pin] getNet]
      } elseif {[$block findBTerm $name] ne "NULL"} {
        set net [[$block findBTerm $name] getNet]
      }
      if {$net eq "NULL" && [string match spare_* $name]} {
        incr open_pins
      } elseif {$net ne "NULL" && [$net getWire] eq "NULL"} {
        incr unwired
      } else {
        lappend routed $name
      }
    }
    set nets [llength [lmap net [$block getNets] { if {[$net getWire] eq "NULL"} continue; set net }]]

    if {$nets == 0} {
      puts "views_check: FAIL the database holds no routed net"
    } elseif {[llength $routed]} {
      puts "views_check: FAIL [llength $routed] drivers of routed nets without parasitics, such as [lindex $routed 0]"
    } else {
      puts "views_check: PASS $nets routed nets annotated, $unwired pad nets without wire,\
        $open_pins spare outputs on no net"
    }
  }

  sdc {
    foreach lib $::env(VIEW_LIBS) {
      read_liberty $lib
    }
    read_db $::env(VIEW_DATABASE)
    read_sdc $::env(VIEW_SDC)

    # write the constraints again and compare
    write_sdc -no_timestamp $::env(VIEW_WORK)/sdc_$::env(VIEW_ITEM).sdc
    set files {}
    foreach path [list $::env(VIEW_SDC) $::env(VIEW_WORK)/sdc_$::env(VIEW_ITEM).sdc] {
      set file [open $path]
      lappend files [read $file]
      close $file
    }
    set lines [regexp -all \n [lindex $files 0]]
    set clocks [llength [all_clocks]]
    if {[lindex $files 0] ne [lindex $files 1]} {
      puts "views_check: FAIL written again, the constraints differ"
    } else {
      puts "views_check: PASS $lines lines, [expr {$clocks == 1 ? "1 clock" : "$clocks clocks"}], the same when written again"
    }
  }
}
