# Skiffwake layout settings

# Paths that flow/flow.mk also passes down. These defaults let the stock
# Makefile run on this file alone from the repository root.
PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR   ?= $(PROJECT_DIR)/build/skiffwake
SRAM_DIR    ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAME   ?= RM_IHPSG13_2P_512x32_c2_bm_bist
FLOW_SDC    ?= $(PROJECT_DIR)/sdc/func.sdc

# design
export DESIGN_NAME     = skiffwake
export DESIGN_NICKNAME = skiffwake
export PLATFORM        = ihp-sg13g2
export WORK_HOME       = $(BUILD_DIR)/orfs

# The place-and-route program comes from tools/tools.mk.
ifeq ($(strip $(PNR_EXE)),)
  $(error PNR_EXE is not set: run the layout through flow/flow.mk)
endif
export OPENROAD_EXE = $(PNR_EXE)

# Pin the thread count so that runs repeat and share the machine.
export NUM_CORES = 4

# netlist and constraints
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth.v
export SDC_FILE            = $(FLOW_SDC)

# memories and pads
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(SRAM_NAME).gds

# corners, each with the pad and memory views
PLATFORM_LIB = $(FLOW_HOME)/platforms/$(PLATFORM)/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_LIB)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# Bar the pads from repair, as the platform does for the clock gates.
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# floorplan
FLOW_DIR = $(PROJECT_DIR)/flow
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/pads.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_insert.tcl
export MAKE_TRACKS         = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/rows.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/floorplan_done.tcl
export DONT_BUFFER_PORTS   = 1
export SKIP_REPORT_METRICS = 1

# routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR)/spares.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/sram_capture.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/placed.tcl

# clock tree, routing and finishing
-include $(FLOW_DIR)/backend_config.mk
