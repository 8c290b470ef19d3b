# Histogram memory block

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site_width 0.48
set row_height 3.78

# find the eight memories and their index from the generate loop
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} {
    continue
  }
  if {![regexp {g_memory\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    utl::error FLW 911 "Memory [$inst getName] has no g_memory index."
  }
  dict set memories $index $inst
}
if {[lsort -integer [dict keys $memories]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 912 "Expected memories 0 to 7, found [lsort [dict keys $memories]]."
}

set master [[dict get $memories 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# The block keeps 20 um from the east edge of the core and leaves a 120 um
# channel above it. Columns stand 20 um apart.
#
# The two memories of a back-to-back pair face each other with their top
# edges, where the macro keeps NWell at 0 um and Metal2 at 0.03 um from its
# outline. Abutted, they break the kit's NWell spacing between different nets
# (NW.b1, 1.80 um) and Metal2 spacing (M2.b, 0.21 um), so the pair stands
# 1.80 um apart, the larger of 1.80 - 2 x 0 and 0.21 - 2 x 0.03 um.
# scripts/sram_seam.py derives this from the macro's GDS and LEF and the kit's
# rule table, and the floorplan check holds the placed gap to it.
set pair_gap 1.80
set column_gap 20.0
set channel 200.0
set east_margin 20.0
set north_channel 120.0
set block_width [expr {2 * $width + $column_gap}]
set block_height [expr {4 * $height + 2 * $pair_gap + $channel}]
set block_x [expr {floor(($core_right - $east_margin - $block_width - $core_x) / $site_width) \
  * $site_width + $core_x}]
set block_y [expr {floor(($core_top - $north_channel - $block_height - $core_y) / $row_height) \
  * $row_height + $core_y}]
utl::report "Memory block: [format %.2f $block_width] x [format %.2f $block_height] um at\
  ([format %.2f $block_x], [format %.2f $block_y])"

# Each column stacks a back-to-back pair, the channel and a second pair. R0
# has its pins on the bottom edge and MX on the top, so every pin edge faces
# the cluster strip, the channel or the north channel. Raw memories take the
# lower pair and corrected ones the upper, and memory k sits in the column
# nearer engine k.
set slots {
  0 {0 0 R0}  1 {0 1 MX}  4 {0 2 R0}  5 {0 3 MX}
  2 {1 0 R0}  3 {1 1 MX}  6 {1 2 R0}  7 {1 3 MX}
}
dict for {index slot} $slots {
  lassign $slot column level orientation
  set x [expr {$block_x + $column * ($width + $column_gap)}]
  set y [expr {$block_y + $level * $height + ($level % 2) * $pair_gap \
    + ($level >= 2 ? $channel + $pair_gap : 0)}]
  set inst [dict get $memories $index]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# Keep cells 10 um off every edge, which leaves the pins room to escape.
set halo [expr {round(10.0 * $dbu)}]
dict for {index inst} $memories {
  odb::dbBox_create $inst $halo $halo $halo $halo
}
