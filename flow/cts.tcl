# Group clock gates

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set core [$block getCoreArea]

# Each of the four gates drives its group's registers and memories directly
# at this point, since placement repair leaves clock nets alone. Move each
# gate to the centroid of those clock pins, so that the group tree starts in
# its middle. The detailed placement after the tree makes the spot legal.
foreach group {0 1 2 3} {
  set gate [$block findInst "u_core.u_test_ctrl.g_group\[$group\].u_gate.u_cell"]
  if {$gate eq "NULL"} {
    utl::error FLW 951 "No clock gate for group $group."
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal] || ![[$iterm getInst] isPlaced]} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
  set x [expr {round($sum_x / $sinks / $site_width) * $site_width}]
  set y [expr {round(($sum_y / $sinks - [$core yMin]) / $row_height) * $row_height + [$core yMin]}]
  lassign [$gate getLocation] old_x old_y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  utl::report [format "Clock gate %d: %d sinks, moved from (%.1f, %.1f) to (%.1f, %.1f) um" \
    $group $sinks [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Functional clock gates
#
# Every other integrated gate sits below a group gate and drives one bank.
# Move each to the centroid of its sinks, so that its own net stays short.
# A gate whose sinks lie farther than 60 um from that centroid is
# cloned first: its sinks are split in two along the longer side of their
# box, and the second half moves to a copy of the gate that takes the same
# clock, enable and test enable.
set clone_radius [expr {round(60.0 * $dbu)}]

proc sink_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] isPlaced]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_at_centroid {gate pins} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site_width [expr {round(0.48 * $dbu)}]
  set row_height [expr {round(3.78 * $dbu)}]
  set core [$block getCoreArea]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $pins {
    lassign [pin_center $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $pins]
  set x [expr {round($sum_x / $count / $site_width) * $site_width}]
  set y [expr {round(($sum_y / $count - [$core yMin]) / $row_height) * $row_height + [$core yMin]}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

set functional {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]
      && ![string match {*g_group*u_gate*} [$inst getName]]} {
    lappend functional $inst
  }
}

set clones 0
set moved 0
foreach gate $functional {
  set out_net [[$gate findITerm GCLK] getNet]
  if {$out_net eq "NULL"} {
    utl::error FLW 952 "Clock gate [$gate getName] drives nothing."
  }
  set pins [sink_pins $out_net]
  if {![llength $pins]} {
    continue
  }

  # measure the spread of the sinks
  set xs {}
  set ys {}
  foreach iterm $pins {
    lassign [pin_center $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  set spread [expr {max($x_max - $x_min, $y_max - $y_min) / 2}]

  if {$spread > $clone_radius && [llength $pins] > 1} {
    # split along the longer side at the median
    set axis [expr {($x_max - $x_min) >= ($y_max - $y_min) ? 0 : 1}]
    set order [lsort -integer -indices [expr {$axis == 0 ? $xs : $ys}]]
    set half [expr {[llength $pins] / 2}]
    set second {}
    foreach index [lrange $order $half end] {
      lappend second [lindex $pins $index]
    }
    set first {}
    foreach index [lrange $order 0 [expr {$half - 1}]] {
      lappend first [lindex $pins $index]
    }

    # copy the gate and move the second half to it
    set name "[$gate getName]_clone"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block "[$out_net getName]_clone"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $second {
      $iterm disconnect
      $iterm connect $copy_net
    }
    place_at_centroid $copy $second
    set pins $first
    incr clones
  }

  place_at_centroid $gate $pins
  incr moved
}
utl::report "Functional clock gates: [llength $functional], $moved moved to their sinks, $clones cloned"
