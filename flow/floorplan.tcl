# Die, core and keep-out

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pad-limited die. The south side holds 29 pads of 80 um and four 1 um
# fillers beside its two supply pads (2324 um), and each end of a pad row
# loses 320 um to the corner cell, seal ring and bond pads.
set die 2970.0

# The outline was frozen at RTL freeze (see the specification, section
# "Floorplan", Core): a square core of 2038.08 by 2041.20 um at (465.60,
# 461.16). It was sized from the synthesized cells and the eight memories at
# 53% utilization outside the 300 um keep-out, rounded to whole sites and
# rows, and is no longer derived from the netlist, so that a later RTL change
# moves no placement.
set keepout 300.0
set site_width 0.48
set row_height 3.78
set width 2038.08
set height 2041.20
set core_x 465.60
set core_y 461.16

# sum the synthesized cells and the memories for the utilization report
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The core ring and the supply feeds need about 60 um beside the core inside
# the pad ring.
if {$width > $die - 2 * (320.0 + 60.0)} {
  utl::error FLW 901 "A core of [format %.0f $width] um does not fit inside the pad ring."
}

set core_top [expr {$core_y + $height}]
set ::env(DIE_AREA) [list 0 0 $die $die]
set ::env(CORE_AREA) [list $core_x $core_y [expr {$core_x + $width}] $core_top]

# Round the keep-out out to whole sites and rows, so no row is left partly
# under it.
set keepout_width [expr {ceil($keepout / $site_width) * $site_width}]
set keepout_height [expr {ceil($keepout / $row_height) * $row_height}]
set keepout_box [list $core_x [expr {$core_top - $keepout_height}] \
  [expr {$core_x + $keepout_width}] $core_top]
lassign [lmap value $keepout_box {expr {round($value * $dbu)}}] x1 y1 x2 y2

set free_area [expr {$width * $height - $keepout_width * $keepout_height}]
utl::report "Floorplan: cells [format %.0f $cell_area] um2, memories [format %.0f $macro_area] um2"
utl::report "Floorplan: core [format %.2f $width] x [format %.2f $height] um at\
  ([format %.2f $core_x], [format %.2f $core_y]), utilization\
  [format %.1f [expr {100 * ($cell_area + $macro_area) / $free_area}]]% outside the keep-out"

# Block placement in the keep-out, and signal routing on the layers below
# the top metals. Those get their blockage once the power grid has been
# drawn, so that supply straps alone cross the keep-out.
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && ![string match TopMetal* [$layer getName]]} {
    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
  }
}
