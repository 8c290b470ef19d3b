# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# net behind the pad of a port, on the core side
proc core_net_of_port {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
      set inst [$iterm getInst]
      foreach pin {p2c c2p} {
        set core_pin [$inst findITerm $pin]
        if {$core_pin ne "NULL"} {
          return [$core_pin getNet]
        }
      }
    }
  }
  utl::error FLW 931 "No pad on port $port."
}

# Trace a clock pin back through buffers, inverters, the test clock muxes and
# the functional clock gates to the group clock gate, whose generate index is
# the group. A functional gate is passed from its GCLK output to its CLK pin.
proc clock_group {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq ""} {
      return [list -1 $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?lgcp_} $master]} {
      if {[regexp {u_test_ctrl\.g_group\\?\[(\d+)\\?\]\.u_gate} [$inst getName] -> group]} {
        return [list $group $inverted]
      }
      set iterm [$inst findITerm CLK]
    } elseif {[string match sg13g2_mux2_* $master]} {
      set iterm [$inst findITerm A1]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
      set inverted [expr {$inverted ^ ($kind eq "inv")}]
      set iterm [$inst findITerm A]
    } else {
      return [list -1 $inverted]
    }
  }
  return [list -1 $inverted]
}

# The stock step skips the first placement when every port sits on a pad,
# and the chains are ordered by where the flops land. The spare stage runs it
# first, since it needs it too, and then nothing is left unplaced here.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

# Sort the scan flops into groups by their clock. Spare flops stay plain
# flops with their clock tied low, and out of the chains.
set groups {0 {} 1 {} 2 {} 3 {}}
set falling {}
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    if {[string match sg13g2_sdf* $master]} {
      utl::error FLW 936 "Spare [$inst getName] is a scan flop."
    }
    if {[[$inst getMaster] isSequential]} {
      incr spare_flops
    }
    continue
  }
  if {![string match sg13g2_sdf* $master]} {
    continue
  }
  lassign [clock_group [$inst findITerm CLK]] group inverted
  if {$group < 0} {
    utl::error FLW 932 "Scan flop [$inst getName] has no group clock."
  }
  if {$inverted} {
    lappend falling [$inst getName]
  }
  lassign [$inst getLocation] x y
  dict lappend groups $group [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inverted]
}
if {[llength $falling] > 0} {
  utl::warn FLW 933 "[llength $falling] falling-edge scan flops go to the ends of their chains."
}

# Order flops in stripes 40 um high, left to right and back, starting from
# the corner nearest the scan input.
proc serpentine {flops start_x start_y middle} {
  set from_top [expr {$start_y > $middle}]
  set stripe 40.0
  set bins {}
  foreach flop $flops {
    lassign $flop inst x y
    dict lappend bins [expr {int(floor($y / $stripe))}] $flop
  }
  set keys [lsort -integer [dict keys $bins]]
  if {$from_top} {
    set keys [lreverse $keys]
  }
  set ordered {}
  set rightward [expr {$start_x < $middle}]
  foreach key $keys {
    set row [lsort -real -index 1 [dict get $bins $key]]
    if {!$rightward} {
      set row [lreverse $row]
    }
    lappend ordered {*}$row
    set rightward [expr {!$rightward}]
  }
  return $ordered
}

# Q of a flop, with a net made for it if it has none
proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# Two chains per group, split at the median height. Chain c takes its input
# from adc_data[10*(c/2)+(c%2)] and ends on the scan input of the pad mux of
# the c-th link transmit pin.
set tx_ports {nbr_w_tx[0] nbr_w_tx[1] nbr_w_tx[2] nbr_w_tx[3]
  nbr_e_tx[0] nbr_e_tx[1] nbr_e_tx[2] nbr_e_tx[3]}
set middle [expr {[[$block getDieArea] xMax] / 2.0 / $dbu}]
set lengths {}
dict for {group flops} $groups {
  set flops [lsort -real -index 2 $flops]
  set half [expr {[llength $flops] / 2}]
  set parts [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]

  foreach part $parts side {0 1} {
    set chain [expr {2 * $group + $side}]
    set scan_in [core_net_of_port "adc_data\[[expr {10 * $group + $side}]\]"]
    set pad_driver [driver_of $scan_in]
    lassign [[$pad_driver getInst] getLocation] pad_x pad_y
    set order [serpentine $part [expr {$pad_x / double($dbu)}] [expr {$pad_y / double($dbu)}] $middle]

    # falling-edge flops shift last
    set order [concat [lsearch -all -inline -index 3 $order 0] \
      [lsearch -all -inline -index 3 $order 1]]

    # The chain end feeds a port, so it must not be a synchronizer's first
    # stage. The last flop that is none moves to the end.
    set last [expr {[llength $order] - 1}]
    for {set i $last} {$i >= 0} {incr i -1} {
      if {![string match *.stage1* [[lindex $order $i 0] getName]]} {
        break
      }
    }
    if {$i < 0} {
      utl::error FLW 934 "Chain $chain holds only synchronizer first stages."
    }
    if {$i != $last} {
      set end [lindex $order $i]
      set order [lreplace $order $i $i]
      lappend order $end
    }

    # link scan data pins in order
    set previous $scan_in
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst]
    }

    # Move the pad mux's scan input from its placeholder tie to the chain.
    set mux [[driver_of [core_net_of_port [lindex $tx_ports $chain]]] getInst]
    set scan_pin [$mux findITerm A1]
    set tie_net [$scan_pin getNet]
    set tie [driver_of $tie_net]
    if {$tie eq "" || ![string match sg13g2_tielo* [[[$tie getInst] getMaster] getName]]} {
      utl::error FLW 935 "Scan input of [$mux getName] is not a placeholder tie."
    }
    $scan_pin disconnect
    $scan_pin connect $previous
    if {[llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tie_net
    }
    lappend lengths [llength $order]
    utl::report "Scan chain $chain: [llength $order] flops, group $group, ends at [[lindex $order end 0] getName]"
  }
}
utl::report "Scan chains: [llength $lengths] stitched, lengths $lengths, $spare_flops spare flops left out"
