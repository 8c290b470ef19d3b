# Skiffwake layout flow

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR   := $(PROJECT_DIR)/build/skiffwake
FLOW_DIR    := $(PROJECT_DIR)/flow

PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR        ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAME       ?= RM_IHPSG13_2P_512x32_c2_bm_bist
SIGNOFF_SDC_DIR ?= /opt/signoff
FLOW_SDC        ?= $(PROJECT_DIR)/sdc/func.sdc
PYTHON          ?= python3
KIT_RULES       ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json

RTL_FILES := $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
SDC_FILES  = $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.tcl)

include $(PROJECT_DIR)/tools/tools.mk

export PROJECT_DIR BUILD_DIR SRAM_DIR SRAM_NAME FLOW_SDC PNR_EXE

ORFS    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk
RESULTS = $(BUILD_DIR)/orfs/results/ihp-sg13g2/skiffwake/base

# Each stage keeps a digest of its inputs and reruns only when a digest
# changes, so that a touched file or an identical netlist redoes nothing.
digest = mkdir -p $(@D); md5sum $(1) > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: synth floorplan place early equivalence flowcheck picture FORCE

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.def
place: $(BUILD_DIR)/placed.gate
equivalence: $(BUILD_DIR)/equivalence.pass
FORCE:

# synthesis inputs
$(BUILD_DIR)/synth.inputs: FORCE
	@set -e; $(call digest,$(RTL_FILES) $(SDC_FILES) $(PROJECT_DIR)/tools/synth.tcl)

# floorplan: netlist, pad ring, macros, rows, scan flops and power grid
FLOORPLAN_INPUTS = $(BUILD_DIR)/synth.v $(SDC_FILES) $(FLOW_DIR)/config.mk \
	$(addprefix $(FLOW_DIR)/,floorplan.tcl pads.tcl tracks.tcl fastroute.tcl \
	  scan_insert.tcl macros.tcl rows.tcl pdn.tcl floorplan_done.tcl)

$(BUILD_DIR)/floorplan.inputs: $(BUILD_DIR)/synth.v FORCE
	@set -e; $(call digest,$(FLOORPLAN_INPUTS))

$(BUILD_DIR)/floorplan.def: $(BUILD_DIR)/floorplan.inputs
	mkdir -p $(RESULTS)
	cp $(BUILD_DIR)/synth.v $(RESULTS)/1_2_yosys.v
	echo "source $(FLOW_SDC)" > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	cp $(RESULTS)/2_floorplan.odb $(BUILD_DIR)/2_floorplan.odb

# placement: spare cells, scan stitching, global and detailed placement
PLACE_INPUTS = $(BUILD_DIR)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(FLOW_DIR)/config.mk \
	$(addprefix $(FLOW_DIR)/,spares.tcl scan_stitch.tcl sram_capture.tcl placed.tcl)

$(BUILD_DIR)/place.inputs: $(BUILD_DIR)/floorplan.def FORCE
	@set -e; $(call digest,$(PLACE_INPUTS))

$(BUILD_DIR)/placed.def: $(BUILD_DIR)/place.inputs
	$(ORFS) do-place
	cp $(RESULTS)/3_place.odb $(BUILD_DIR)/3_place.odb
	@head -2 $(BUILD_DIR)/placed_timing.rpt

$(BUILD_DIR)/placed.v: $(BUILD_DIR)/placed.def

# Fail on an unconstrained endpoint, a constraint that matches nothing, an
# open supply pin or an illegal placement.
$(BUILD_DIR)/placed.gate: $(BUILD_DIR)/placed.def
	@cat $(BUILD_DIR)/placed_gate.rpt
	@awk '$$2 != 0 { bad = 1 } END { exit bad }' $(BUILD_DIR)/placed_gate.rpt
	@! grep -E 'STA-0(366|471)|not found|does nothing' $(BUILD_DIR)/orfs/logs/ihp-sg13g2/skiffwake/base/1_synth.log
	@echo "placement gate: PASS"
	@touch $@

# constraints and taps before routing
early: $(BUILD_DIR)/placed.def
	signoff run $(PROJECT_DIR)/signoff/skiffwake.toml --early $<

# floorplan and scan targets on the placed design, the group gate behind each
# scan flop, and the group balance of the synthesized netlist
flowcheck: $(BUILD_DIR)/placed.def
	$(PYTHON) $(PROJECT_DIR)/scripts/group_balance.py $(BUILD_DIR)/synth.v \
	  $(addprefix --lef $(PLATFORM_DIR)/lef/,sg13g2_stdcell.lef sg13g2_io.lef) \
	  --lef $(SRAM_DIR)/lef/$(SRAM_NAME).lef; balance=$$?; \
	$(PYTHON) $(PROJECT_DIR)/scripts/check_scan_groups.py $(BUILD_DIR)/placed.v \
	  $(addprefix --lef $(PLATFORM_DIR)/lef/,sg13g2_stdcell.lef sg13g2_io.lef) \
	  --lef $(SRAM_DIR)/lef/$(SRAM_NAME).lef; groups=$$?; \
	$(PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py --def $< \
	  --netlist $(BUILD_DIR)/synth.v --config $(FLOW_DIR)/config.mk \
	  $(addprefix --lef $(PLATFORM_DIR)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
	  --lef $(SRAM_DIR)/lef/$(SRAM_NAME).lef --sram $(SRAM_NAME) \
	  --sram-lef $(SRAM_DIR)/lef/$(SRAM_NAME).lef --sram-gds $(SRAM_DIR)/gds/$(SRAM_NAME).gds \
	  --rules $(KIT_RULES) --open $(PROJECT_DIR)/scripts/pending; floorplan=$$?; \
	test $$balance -eq 0 && test $$groups -eq 0 && test $$floorplan -eq 0

# pictures of the placed layout and its congestion
picture: $(BUILD_DIR)/placed.def
	cd $(BUILD_DIR) && QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) \
	  SRAM_LEF=$(SRAM_DIR)/lef/$(SRAM_NAME).lef PICTURE_DEF=$< PICTURE_DIR=$(BUILD_DIR) \
	  openroad -no_init -no_splash -exit $(FLOW_DIR)/picture.tcl > $(BUILD_DIR)/picture.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/picture.log; exit 1; }
	@ls -l $(BUILD_DIR)/*.png
