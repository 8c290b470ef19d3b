# Spare cell groups

# The flow sources this file inside a procedure, so the values that the
# procedures below read are global.
global db dbu site core row_height rows row_ys blockages taken groups tie_master tie_fanout

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site [expr {round(0.48 * $dbu)}]
set core [$block getCoreArea]

# Cells of a grid group, by master and count
set grid_cells {
  sg13g2_dfrbpq_1 2
  sg13g2_inv_1    2
  sg13g2_nand2_1  1
  sg13g2_nor2_1   1
  sg13g2_and2_1   1
  sg13g2_or2_1    1
  sg13g2_xor2_1   1
  sg13g2_a21oi_1  1
  sg13g2_o21ai_1  1
  sg13g2_mux2_1   1
  sg13g2_buf_1    1
}

# A link group holds at least twice the cells of this release's link fix,
# which came to 13 flops and 61 gates (make link-fix-size), so that a fix of
# that size can be made in metal alone.
set link_cells {
  sg13g2_dfrbpq_1 26
  sg13g2_inv_1    20
  sg13g2_nand2_1  20
  sg13g2_nor2_1   20
  sg13g2_and2_1   12
  sg13g2_or2_1    12
  sg13g2_xor2_1   8
  sg13g2_a21oi_1  12
  sg13g2_o21ai_1  12
  sg13g2_mux2_1   4
  sg13g2_buf_1    4
}

# Grid steps of at least this size divide the core evenly. A unit whose
# nearest group lies more than half a step from its middle gets a group of
# its own there.
set pitch 150.0

# Every input goes to a tie-low cell, at most this many to each, which is the
# cells' fanout limit.
set tie_master sg13g2_tielo
set tie_fanout 8

# Units that need a group beside them, by instance name. Macros are left out.
set units [dict create \
  west     {^u_core\.u_link_west\.} \
  east     {^u_core\.u_link_east\.} \
  readout  {^u_core\.u_readout\.} \
  spi_regs {^u_core\.u_spi_regs\.}]
for {set index 0} {$index < 8} {incr index} {
  dict set units hist$index "^u_core\\.g_memory\\\\?\\\[$index\\\\?\\\]\\.u_hist\\."
}
for {set index 0} {$index < 4} {incr index} {
  dict set units column$index "^u_core\\.u_cluster\\.g_col\\\\?\\\[$index\\\\?\\\]\\."
}
set link_units {west east}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Run the first placement here, ahead of the stitching, which orders the
# chains by it. Spares are not yet in it, so it serves only to find where
# each unit lies. The placement proper starts again with the spares fixed.
# The ports' nets take part, as they do in the placement proper.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density $::env(PLACE_DENSITY)
}

# find the middle of each unit's cells
set sums {}
dict for {unit pattern} $units {
  dict set sums $unit {0.0 0.0 0}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  dict for {unit pattern} $units {
    if {[regexp $pattern $name]} {
      set box [$inst getBBox]
      lassign [dict get $sums $unit] sum_x sum_y count
      dict set sums $unit [list [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}] \
        [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}] [expr {$count + 1}]]
      break
    }
  }
}
set anchors {}
dict for {unit sum} $sums {
  lassign $sum sum_x sum_y count
  if {$count == 0} {
    utl::error FLW 961 "Unit $unit has no cells."
  }
  dict set anchors $unit [list [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]]
  utl::report [format "Spares: unit %s, %d cells around (%.1f, %.1f) um" $unit $count \
    {*}[dict get $anchors $unit]]
}

# Collect the rows by height. The rows are already cut around the memories,
# their halos and the keep-out.
set row_height 0
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
}
set row_ys [lsort -integer [dict keys $rows]]
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Lay a group's cells out in rows of a near-square block: the cells, then one
# tie cell for each tie_fanout inputs. Each item is {master dx row}.
proc group_layout {cells} {
  set items {}
  set inputs 0
  dict for {name count} $cells {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
      utl::error FLW 962 "No cell $name in the library."
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend items $master
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        incr inputs $count
      }
    }
  }
  set tie [$::db findMaster $::tie_master]
  for {set index 0} {$index < ($inputs + $::tie_fanout - 1) / $::tie_fanout} {incr index} {
    lappend items $tie
  }

  set total 0
  set widest 0
  foreach master $items {
    incr total [$master getWidth]
    set widest [expr {max($widest, [$master getWidth])}]
  }
  set width [expr {int(ceil(sqrt(double($total) * $::row_height) / $::site)) * $::site}]
  set width [expr {max($width, $widest)}]

  # first fit, widest cells first
  set items [lsort -decreasing -command {apply {{a b} {
    expr {[$a getWidth] - [$b getWidth]}}}} $items]
  set fill {}
  set layout {}
  foreach master $items {
    set row 0
    while {$row < [llength $fill] && [lindex $fill $row] + [$master getWidth] > $width} {
      incr row
    }
    if {$row == [llength $fill]} {
      lappend fill 0
    }
    lappend layout [list $master [lindex $fill $row] $row]
    lset fill $row [expr {[lindex $fill $row] + [$master getWidth]}]
  }
  return [list $width [llength $fill] $layout]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

# Lower left corner {x row_index} of the free spot for a block of width by
# count rows nearest to a middle point, searched out to radius (dbu), or "".
proc find_spot {middle_x middle_y width count radius} {
  set x0 [expr {[$::core xMin] + round(($middle_x - $width / 2.0 - [$::core xMin]) / $::site) * $::site}]
  set target_y [expr {$middle_y - $count * $::row_height / 2.0}]
  set first [expr {round(($target_y - [lindex $::row_ys 0]) / double($::row_height))}]
  set steps [expr {int($radius / $::site)}]
  set row_steps [expr {int($radius / $::row_height)}]
  set candidates {}
  for {set row -$row_steps} {$row <= $row_steps} {incr row} {
    for {set step -$steps} {$step <= $steps} {incr step 2} {
      set dx [expr {$step * $::site}]
      set dy [expr {$row * $::row_height}]
      set distance [expr {hypot($dx, $dy)}]
      if {$distance <= $radius} {
        lappend candidates [list $distance [expr {$x0 + $dx}] [expr {$first + $row}]]
      }
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance x index
    if {$index < 0 || $index + $count > [llength $::row_ys]} {
      continue
    }
    set y [lindex $::row_ys $index]
    set box [list $x $y [expr {$x + $width}] [expr {$y + $count * $::row_height}]]
    set free 1
    if {[lindex $::row_ys [expr {$index + $count - 1}]] - $y != ($count - 1) * $::row_height} {
      continue
    }
    for {set k $index} {$k < $index + $count && $free} {incr k} {
      set free 0
      foreach segment [dict get $::rows [lindex $::row_ys $k]] {
        lassign $segment x1 x2
        if {$x1 <= $x && $x + $width <= $x2} {
          set free 1
          break
        }
      }
    }
    foreach taken [concat $::blockages $::taken] {
      if {$free && [overlaps $box $taken]} {
        set free 0
      }
    }
    if {$free} {
      return [list $x $index]
    }
  }
  return ""
}

# Reserve a group's spot. Groups are made once every spot is known.
set taken {}
set groups {}
proc reserve {name kind cells middle_x middle_y radius} {
  if {[dict exists $::groups $name]} {
    utl::error FLW 965 "Spare group $name is reserved twice."
  }
  lassign [group_layout $cells] width count layout
  set spot [find_spot $middle_x $middle_y $width $count $radius]
  if {$spot eq ""} {
    return 0
  }
  lassign $spot x index
  set y [lindex $::row_ys $index]
  lappend ::taken [list $x $y [expr {$x + $width}] [expr {$y + $count * $::row_height}]]
  dict set ::groups $name [list $kind $x $index $width $count $layout]
  return 1
}

proc group_middle {name} {
  lassign [dict get $::groups $name] kind x index width count
  set y [lindex $::row_ys $index]
  list [microns [expr {$x + $width / 2.0}]] [microns [expr {$y + $count * $::row_height / 2.0}]]
}

# grid steps
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set columns [expr {int($core_width / $pitch)}]
set lines [expr {int($core_height / $pitch)}]
set step_x [expr {$core_width / $columns}]
set step_y [expr {$core_height / $lines}]
set reach [expr {max($step_x, $step_y) / 2}]

# Place the link groups nearest the middle of each link. A link group is
# about four times a grid group, and the east link lies by the rows' end at
# the SRAM block, so it may take up to a whole step to find room.
foreach unit $link_units {
  lassign [dict get $anchors $unit] x y
  if {![reserve spare_$unit link $link_cells [expr {$x * $dbu}] [expr {$y * $dbu}] [expr {2 * $reach * $dbu}]]} {
    utl::error FLW 963 "No room for the $unit link group within [expr {2 * $reach}] um of the link."
  }
}

# Grid groups. Each may move a little to fit its rows. A link group takes
# the place of the grid group nearest to it.
set points {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend points [list [format spare_c%02dr%02d $column $line] \
      [expr {[microns [$core xMin]] + ($column + 0.5) * $step_x}] \
      [expr {[microns [$core yMin]] + ($line + 0.5) * $step_y}]]
  }
}
set replaced {}
foreach unit $link_units {
  lassign [group_middle spare_$unit] link_x link_y
  set nearest [lindex [lsort -real -index 0 [lmap point $points {
    list [expr {hypot([lindex $point 1] - $link_x, [lindex $point 2] - $link_y)}] [lindex $point 0]
  }]] 0 1]
  lappend replaced $nearest
}
set dropped 0
foreach point $points {
  lassign $point name x y
  if {$name in $replaced} {
    continue
  }
  if {![reserve $name grid $grid_cells [expr {$x * $dbu}] [expr {$y * $dbu}] [expr {0.15 * $pitch * $dbu}]]} {
    incr dropped
  }
}
utl::report [format "Spares: grid of %d by %d at %.1f by %.1f um, %d points in the rows,\
  %d outside them, %d taken by link groups" $columns $lines $step_x $step_y \
  [expr {[llength $points] - $dropped - [llength $replaced]}] $dropped [llength $replaced]]

# Give each unit the group nearest its middle, or a group of its own.
set beside {}
dict for {unit anchor} $anchors {
  lassign $anchor x y
  set best ""
  foreach name [dict keys $groups] {
    lassign [group_middle $name] group_x group_y
    set distance [expr {hypot($group_x - $x, $group_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $name $distance]
    }
  }
  if {$unit in $link_units} {
    lassign [group_middle spare_$unit] group_x group_y
    set best [list spare_$unit [expr {hypot($group_x - $x, $group_y - $y)}]]
  } elseif {[lindex $best 1] > $reach} {
    # A unit among the SRAMs can find its rows full that near, so the search
    # widens to the 100 um that the spare check allows.
    if {![reserve spare_$unit unit $grid_cells [expr {$x * $dbu}] [expr {$y * $dbu}] [expr {$reach * $dbu}]]
        && ![reserve spare_$unit unit $grid_cells [expr {$x * $dbu}] [expr {$y * $dbu}] [expr {100.0 * $dbu}]]} {
      utl::error FLW 964 "No room for a group within 100 um of unit $unit."
    }
    lassign [group_middle spare_$unit] group_x group_y
    set best [list spare_$unit [expr {hypot($group_x - $x, $group_y - $y)}]]
  }
  dict set beside $unit $best
  utl::report [format "Spares: unit %s beside group %s, %.1f um from its middle" $unit {*}$best]
}

# Make the cells, fixed and untouchable, with their inputs on tie nets. The
# outputs stay open. A flop's clock is tied low like every other input.
set manifest [open $::env(BUILD_DIR)/spares.txt w]
dict for {unit best} $beside {
  puts $manifest [format "unit %s %s %.3f %.3f" $unit [lindex $best 0] {*}[dict get $anchors $unit]]
}
set made 0
dict for {name group} $groups {
  lassign $group kind x index width count layout
  puts $manifest [format "group %s %s %.3f %.3f" $name $kind {*}[group_middle $name]]
  set serial {}
  set inputs {}
  set ties {}
  foreach item $layout {
    lassign $item master dx row
    set kind_name [regsub {^sg13g2_([a-z0-9]+?)(_\d+)?$} [$master getName] {\1}]
    dict incr serial $kind_name
    set inst [odb::dbInst_create $block $master ${name}_${kind_name}[expr {[dict get $serial $kind_name] - 1}]]
    set y [lindex $row_ys [expr {$index + $row}]]
    set orient [lindex [dict get $rows $y] 0 2]
    $inst setOrient $orient
    $inst setLocation [expr {$x + $dx}] $y
    $inst setPlacementStatus FIRM
    if {[$master getName] eq $tie_master} {
      lappend ties $inst
    } else {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} && [[$iterm getMTerm] getIoType] eq "INPUT"} {
          lappend inputs $iterm
        }
      }
    }
    incr made
    lassign [$inst getLocation] cell_x cell_y
    puts $manifest [format "cell %s %s %s %.3f %.3f %s" $name [$inst getName] [$master getName] \
      [microns $cell_x] [microns $cell_y] [$inst getOrient]]
  }
  foreach tie $ties {
    set net [odb::dbNet_create $block [$tie getName]_net]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs 0 [expr {$tie_fanout - 1}]] {
      $iterm connect $net
    }
    set inputs [lrange $inputs $tie_fanout end]
    $net setDoNotTouch 1
  }
  if {[llength $inputs] > 0} {
    utl::error FLW 965 "Group $name has [llength $inputs] inputs without a tie."
  }
}
close $manifest
global_connect

# Mark them untouchable only now, since a marked cell takes no new connection.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# sum the cells by master
set counts {}
set area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    dict incr counts [$master getName]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
utl::report [format "Spares: %d groups, %d cells of %.1f um2 with their ties" [dict size $groups] $made $area]
dict for {master count} $counts {
  utl::report "Spares: $count $master"
}
