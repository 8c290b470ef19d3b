# Modes for repair at global route, and diodes at the memories' edges

source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] sram_diodes.tcl]

insert_sram_diodes $::env(BUILD_DIR)/sram_diodes.rpt

# The stage reads only the func constraints of the tree step. Add the test
# modes so that setup repair here keeps scan hold intact.
load_timing_modes
set_pad_load 1.6
