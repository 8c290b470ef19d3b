# Power grid as built: the supply nets' straps and via stacks on a routed
# database, and the routing tracks that one stack takes on each layer.
#
#   openroad -no_init -exit scripts/grid_report.tcl   (GRID_DATABASE=final.odb)
#
# It reports and judges nothing. The plan's power-grid table is taken from it.

read_db $::env(GRID_DATABASE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc um {dbu} { return [format %.3f [expr {$dbu / 1000.0}]] }
proc fail {message} { puts "grid_report: ERROR $message"; exit 1 }

# straps: layer, width and direction, with their count, pitch and first offset
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { fail "no net $name" }
  array unset straps
  array unset vias
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        set via_name [expr {$via eq "NULL" ? [[$box getTechVia] getName] : [$via getName]}]
        incr vias($via_name)
        set ::via_def($via_name) $via
        lappend ::via_at($via_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
      }
      set layer [[$box getTechLayer] getName]
      set across [expr {min([$box getDX], [$box getDY])}]
      set upright [expr {[$box getDY] > [$box getDX]}]
      set key "$layer [um $across] [expr {$upright ? {vertical} : {horizontal}}]"
      lappend straps($key) [expr {$upright ? [$box xMin] : [$box yMin]}]
      lappend lengths($key) [expr {max([$box getDX], [$box getDY])}]
    }
  }
  puts "net $name"
  puts [format "  %-10s %7s %-10s %6s %9s %10s %10s" layer width direction count pitch first longest]
  foreach key [lsort -dictionary [array names straps]] {
    lassign $key layer width direction
    set at [lsort -integer -unique $straps($key)]
    set steps {}
    for {set i 1} {$i < [llength $at]} {incr i} {
      lappend steps [expr {[lindex $at $i] - [lindex $at [expr {$i - 1}]]}]
    }
    set steps [lsort -integer -unique $steps]
    set pitch [expr {[llength $steps] == 1 ? [um [lindex $steps 0]] : [llength $steps] > 1 ? "varies" : "-"}]
    puts [format "  %-10s %7s %-10s %6d %9s %10s %10s" $layer $width $direction \
      [llength $straps($key)] $pitch [um [lindex $at 0]] [um [tcl::mathfunc::max {*}$lengths($key)]]]
    unset lengths($key)
  }
  puts [format "  %-40s %6s" via count]
  foreach via_name [lsort -dictionary [array names vias]] {
    puts [format "  %-40s %6d" $via_name $vias($via_name)]
  }
}

# Tracks that one via stack takes: a track is taken where a wire of the
# layer's least width on it would stand closer than the least spacing to a
# pad of the via. Counted at the first placed copy of each via.
puts "tracks taken by one via"
puts [format "  %-40s %-8s %-10s %s" via layer pad tracks]
foreach via_name [lsort -dictionary [array names ::via_def]] {
  set via $::via_def($via_name)
  if {$via eq "NULL"} { continue }
  lassign [lindex $::via_at($via_name) 0] x0 y0 x1 y1
  set cx [expr {($x0 + $x1) / 2}]
  set cy [expr {($y0 + $y1) / 2}]
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} { continue }
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} { fail "no tracks on [$layer getName]" }
    set half [expr {[$layer getWidth] / 2}]
    set space [$layer getSpacing]
    if {[$layer getDirection] eq "VERTICAL"} {
      set lo [expr {$cx + [$box xMin] - $space - $half}]
      set hi [expr {$cx + [$box xMax] + $space + $half}]
      set tracks [$grid getGridX]
    } else {
      set lo [expr {$cy + [$box yMin] - $space - $half}]
      set hi [expr {$cy + [$box yMax] + $space + $half}]
      set tracks [$grid getGridY]
    }
    set taken 0
    foreach track $tracks { if {$track > $lo && $track < $hi} { incr taken } }
    puts [format "  %-40s %-8s %-10s %d" $via_name [$layer getName] \
      "[um [$box getDX]]x[um [$box getDY]]" $taken]
  }
}
