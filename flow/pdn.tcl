# Power grid

# cells and memories
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core ring on the top metals
# The ring's lines are 10 um wide and run the core's length side by side, so
# they stand 5 um apart, the kit's recommended space beside a TopMetal2 line
# wider than 5 um over a run of more than 50 um (TM2.bR).
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal2 TopMetal1} -widths 10.0 -spacings 5.0 \
  -core_offsets 6.0
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# The memories' supply pins run upright on Metal4, under the core straps.
# Metal5 straps across them join the pins to TopMetal1. The grid reaches 5 um
# past each memory, half its placement halo, because the core grid puts no
# via to a rail inside it.
define_pdn_grid -name memory_grid -macro -cells $::env(SRAM_NAME) -grid_over_boundary -halo 5
add_pdn_stripe -grid memory_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid memory_grid -layers {Metal4 Metal5}
add_pdn_connect -grid memory_grid -layers {Metal5 TopMetal1}
