# Antenna diodes at the memories' edges
#
# The memory's abstract carries no antenna values, so the router's antenna
# check sees neither the gate area behind a memory input nor the missing
# diffusion behind a memory output. A net that ends at a memory input can then
# break the antenna rule in the GDS while the router's check passes. Before
# global routing, each memory input gets a diode cell beside its pin, and each
# gate input that a memory output drives gets one beside that gate. Only the
# new cells move in the legalization that follows; every other cell is held.

proc sram_diode_name {index} {
  return [format "sram_diode_%04d" $index]
}

proc insert_sram_diodes {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    utl::error FLW 941 "No diode cell sg13g2_antennanp."
  }

  # Place a diode outside the 10 um halo in front of each memory input pin,
  # and beside each cell input that a memory output drives.
  set offset [expr {round(11.0 * $dbu)}]
  set placements {}
  set memories 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} {
      continue
    }
    incr memories
    set box [$inst getBBox]
    set facing_down [expr {[$inst getOrient] eq "R0"}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {$facing_down ? [$box yMin] - $offset : [$box yMax] + $offset}]
        lappend placements [list $net $x $y input [$iterm getName]]
      } elseif {[$mterm getIoType] eq "OUTPUT"} {
        foreach sink [$net getITerms] {
          set sink_inst [$sink getInst]
          if {$sink_inst eq $inst || [$sink isOutputSignal]} {
            continue
          }
          if {[[$sink_inst getMaster] isBlock]} {
            continue
          }
          lassign [$sink_inst getLocation] x y
          lappend placements [list $net $x $y output [$sink getName]]
        }
      }
    }
  }
  if {$memories != 8} {
    utl::error FLW 942 "Found $memories memories, expected 8."
  }

  # hold every placed cell, so that only the diodes move
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }

  set index 0
  set counts [dict create input 0 output 0]
  foreach entry $placements {
    lassign $entry net x y kind pin
    set diode [odb::dbInst_create $block $master [sram_diode_name $index]]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    # the pin that the diode serves, wherever the legalizer puts it
    odb::dbStringProperty_create $diode top_diode_for $pin
    dict incr counts $kind
    incr index
  }

  global_connect
  detailed_placement -max_displacement {200 40}
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # how far each diode landed from where it was wanted
  set out [open $report w]
  set far 0
  set worst 0.0
  set index 0
  foreach entry $placements {
    lassign $entry net x y kind
    set diode [$block findInst [sram_diode_name $index]]
    lassign [$diode getLocation] dx dy
    set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > 30.0} {
      incr far
    }
    incr index
  }
  puts $out "memory diodes: [dict get $counts input] at memory inputs,\
    [dict get $counts output] at cells driven by memory outputs"
  puts $out "memory diodes: $far more than 30 um from their place, worst [format %.1f $worst] um"
  close $out
  utl::report "Memory diodes: $index inserted, $far more than 30 um from their place"
}
