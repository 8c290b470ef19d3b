# Skiffwake back end

-include $(PROJECT_DIR)/tools/backend.mk

BACKEND_SCRIPTS = $(addprefix $(FLOW_DIR)/,backend_config.mk modes.tcl) $(wildcard $(PROJECT_DIR)/tools/backend.mk)
TEST_SDCS       = $(PROJECT_DIR)/sdc/shift.sdc $(PROJECT_DIR)/sdc/capture.sdc $(PROJECT_DIR)/sdc/scan.tcl
ROUTE_THREADS  ?= 8
FILL_THREADS   ?= 4
KIT_SCRIPTS     = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KLAYOUT_KIT     = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
PICTURE_ENV     = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) \
	SRAM_LEF=$(SRAM_DIR)/lef/$(SRAM_NAME).lef PICTURE_DIR=$(BUILD_DIR)

.PHONY: cts grt route eco gds final signoff signoff-timing drc-extra

cts: $(BUILD_DIR)/4_cts.odb
grt: $(BUILD_DIR)/5_1_grt.odb
route: $(BUILD_DIR)/5_route.odb
eco: $(BUILD_DIR)/5_eco.odb
gds: $(BUILD_DIR)/final.gds
final: $(BUILD_DIR)/final.def $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds $(BUILD_DIR)/final_layout.png \
	$(BUILD_DIR)/final_spares.png

# clock tree and timing repair
CTS_INPUTS = $(BUILD_DIR)/3_place.odb $(RESULTS)/3_place.sdc $(SDC_FILES) $(TEST_SDCS) \
	$(FLOW_DIR)/config.mk $(BACKEND_SCRIPTS) $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/post_cts.tcl

$(BUILD_DIR)/cts.inputs: $(BUILD_DIR)/placed.def FORCE
	@set -e; $(call digest,$(CTS_INPUTS))

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/cts.inputs
	$(ORFS) do-cts
	cp $(RESULTS)/4_cts.odb $@
	@cat $(BUILD_DIR)/cts_timing.rpt

# global routing with repair and antenna diodes
GRT_INPUTS = $(BUILD_DIR)/4_cts.odb $(BACKEND_SCRIPTS) $(FLOW_DIR)/fastroute.tcl \
	$(FLOW_DIR)/route_global.tcl $(FLOW_DIR)/route_global_done.tcl \
	$(FLOW_DIR)/sram_diodes.tcl $(FLOW_DIR)/input_diodes.tcl

$(BUILD_DIR)/grt.inputs: $(BUILD_DIR)/4_cts.odb FORCE
	@set -e; $(call digest,$(GRT_INPUTS))

$(BUILD_DIR)/5_1_grt.odb: $(BUILD_DIR)/grt.inputs
	$(ORFS) do-5_1_grt
	cp $(RESULTS)/5_1_grt.odb $@
	@cat $(BUILD_DIR)/grt_timing.rpt

# detailed routing and filler cells
ROUTE_INPUTS = $(BUILD_DIR)/5_1_grt.odb $(FLOW_DIR)/backend_config.mk

$(BUILD_DIR)/route.inputs: $(BUILD_DIR)/5_1_grt.odb FORCE
	@set -e; $(call digest,$(ROUTE_INPUTS))

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/route.inputs
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $@
	@tail -3 $(BUILD_DIR)/orfs/reports/ihp-sg13g2/skiffwake/base/5_route_drc.rpt 2>/dev/null || true

# last hold, slew and antenna repairs on the routed design
ECO_INPUTS = $(BUILD_DIR)/5_route.odb $(BACKEND_SCRIPTS) $(PROJECT_DIR)/scripts/antenna_lef.py \
	$(addprefix $(FLOW_DIR)/,eco.tcl eco_procs.tcl input_diodes.tcl eco_limits.tcl eco_fix.tcl) \
	$(addprefix $(PROJECT_DIR)/sdc/,func.sdc mbist.sdc shift.sdc capture.sdc)

$(BUILD_DIR)/eco.inputs: $(BUILD_DIR)/5_route.odb FORCE
	@set -e; $(call digest,$(ECO_INPUTS))

# The routed ECO is then extracted as sign-off extracts it, and every pin
# that comes within 10% of a slew or capacitance limit at a sign-off corner
# is mended and routed again, for at most three rounds, as is every gate
# above the antenna ratio by the measure below. The first round also sizes
# up the slow drivers on paths near their clock, against the fill.
ECO_LIMITS_DIR   = $(BUILD_DIR)/eco_limits
ECO_CORNERS      = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
ECO_LIMIT_MARGIN = 1.1
ECO_LIMITS_ENV   = PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_DIR=$(PROJECT_DIR) \
	SRAM_LEF=$(SRAM_DIR)/lef/$(SRAM_NAME).lef SRAM_LIB_STEM=$(SRAM_DIR)/lib/$(SRAM_NAME) \
	ECO_DEF=$(RESULTS)/5_4_eco.def ECO_LIMITS_DIR=$(ECO_LIMITS_DIR) ECO_LIMIT_MARGIN=$(ECO_LIMIT_MARGIN)

# The antenna measure of scripts/antenna_lef.py reads the LEF's antenna values
# and counts a driver or diode only from the metal that joins it. Every gate
# above the LEF's ratio of 200 by either of its measures gets a diode in the
# limit rounds.
ANTENNA_LEFS  = $(addprefix --lef $(PLATFORM_DIR)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef \
	bondpad_70x70.lef) --lef $(SRAM_DIR)/lef/$(SRAM_NAME).lef
ANTENNA_LIMIT = 220
ANTENNA_MEND  = 200

$(BUILD_DIR)/5_eco.odb: $(BUILD_DIR)/eco.inputs
	cp $(BUILD_DIR)/5_route.odb $(RESULTS)/5_route.odb
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	rm -rf $(BUILD_DIR)/eco_rounds
	@set -e; for round in 1 2 3 4; do \
	  rm -rf $(ECO_LIMITS_DIR) && mkdir -p $(ECO_LIMITS_DIR); \
	  for corner in $(ECO_CORNERS); do \
	    $(ECO_LIMITS_ENV) ECO_CORNER=$$corner openroad -no_init -no_splash -exit $(FLOW_DIR)/eco_limits.tcl \
	      > $(ECO_LIMITS_DIR)/$$corner.log 2>&1 || { tail -20 $(ECO_LIMITS_DIR)/$$corner.log; exit 1; }; \
	    grep '^eco limits:' $(ECO_LIMITS_DIR)/$$corner.log; \
	  done; \
	  status=0; $(PYTHON) $(PROJECT_DIR)/scripts/antenna_lef.py $(RESULTS)/5_4_eco.def $(ANTENNA_LEFS) \
	    --limit $(ANTENNA_LIMIT) --mend-above $(ANTENNA_MEND) --misses $(ECO_LIMITS_DIR)/antenna.txt --show 10 \
	    > $(ECO_LIMITS_DIR)/antenna.log 2>&1 || status=$$?; \
	  test $$status -le 1 || { cat $(ECO_LIMITS_DIR)/antenna.log; exit 1; }; \
	  grep '^antenna lef: [cs]' $(ECO_LIMITS_DIR)/antenna.log; \
	  cat $(ECO_CORNERS:%=$(ECO_LIMITS_DIR)/%.txt) $(ECO_LIMITS_DIR)/antenna.txt > $(ECO_LIMITS_DIR)/misses.txt; \
	  if [ $$round -eq 1 ]; then cat $(ECO_LIMITS_DIR)/drive.txt >> $(ECO_LIMITS_DIR)/misses.txt; fi; \
	  test -s $(ECO_LIMITS_DIR)/misses.txt || break; \
	  cat $(ECO_LIMITS_DIR)/misses.txt; \
	  if [ $$round -eq 4 ]; then echo "eco: pins still over a limit after three rounds"; exit 1; fi; \
	  mkdir -p $(BUILD_DIR)/eco_rounds; cp $(ECO_LIMITS_DIR)/misses.txt $(BUILD_DIR)/eco_rounds/misses_$$round.txt; \
	  ECO_MISSES=$(BUILD_DIR)/eco_rounds/misses_$$round.txt \
	    $(ORFS) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(FLOW_DIR)/eco_fix.tcl RUN_LOG_NAME_STEM=5_5_eco_fix_$$round; \
	done
	cp $(RESULTS)/5_4_eco.odb $@
	@cat $(BUILD_DIR)/eco_timing.rpt

# final database and its stream, then seal ring, pin shapes and fill
# The kit's filler adds only the TopMetal fill. Its Metal1 to Metal5 fill
# leaves the routed channels of the core under the 25% window density, and
# its Activ fill runs for far too long on this die, so finish_gds.py fills
# those layers itself.
GDS_INPUTS = $(BUILD_DIR)/5_eco.odb $(FLOW_DIR)/backend_config.mk $(FLOW_DIR)/finish_gds.py

$(BUILD_DIR)/gds.inputs: $(BUILD_DIR)/5_eco.odb FORCE
	@set -e; $(call digest,$(GDS_INPUTS))

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/gds.inputs
	cp $(BUILD_DIR)/5_eco.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_1_grt.sdc $(RESULTS)/5_route.sdc
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(RESULTS)/6_final.odb $(BUILD_DIR)/6_final.odb
	cp $(RESULTS)/6_final.def $(BUILD_DIR)/final.def
	cp $(RESULTS)/6_final.v $(BUILD_DIR)/final.v
	mkdir -p $(BUILD_DIR)/gds_work
	$(KLAYOUT_KIT) -r $(FLOW_DIR)/finish_gds.py -rd step=seal -rd input=$(RESULTS)/6_final.gds \
	  -rd keep_out_def=$(BUILD_DIR)/final.def -rd output=$(BUILD_DIR)/gds_work/sealed.gds \
	  > $(BUILD_DIR)/finish_gds.log 2>&1 || { tail -20 $(BUILD_DIR)/finish_gds.log; exit 1; }
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/filler.py -rd no_activ -rd no_metal \
	  -rd output_file=$(BUILD_DIR)/gds_work/topmetal_fill.gds $(BUILD_DIR)/gds_work/sealed.gds \
	  >> $(BUILD_DIR)/finish_gds.log 2>&1 || { tail -20 $(BUILD_DIR)/finish_gds.log; exit 1; }
	$(KLAYOUT_KIT) -r $(FLOW_DIR)/finish_gds.py -rd step=fill -rd threads=$(FILL_THREADS) \
	  -rd input=$(BUILD_DIR)/gds_work/topmetal_fill.gds -rd output=$@.new \
	  >> $(BUILD_DIR)/finish_gds.log 2>&1 || { tail -20 $(BUILD_DIR)/finish_gds.log; exit 1; }
	mv $@.new $@
	@grep finish_gds: $(BUILD_DIR)/finish_gds.log

$(BUILD_DIR)/final.def $(BUILD_DIR)/final.v: $(BUILD_DIR)/final.gds

# The open timer cannot read the place-and-route program's own database, so
# sign-off gets the routed chip written again from its DEF.
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final.gds $(FLOW_DIR)/export_odb.tcl
	cd $(BUILD_DIR) && PLATFORM_DIR=$(PLATFORM_DIR) SRAM_LEF=$(SRAM_DIR)/lef/$(SRAM_NAME).lef \
	  EXPORT_DEF=$(BUILD_DIR)/final.def EXPORT_ODB=$@.new openroad -no_init -no_splash -exit $(FLOW_DIR)/export_odb.tcl \
	  > $(BUILD_DIR)/export_odb.log 2>&1 || { tail -20 $(BUILD_DIR)/export_odb.log; exit 1; }
	mv $@.new $@

# picture of the routed chip
$(BUILD_DIR)/final_layout.png: $(BUILD_DIR)/final.def $(BUILD_DIR)/final.gds
	cd $(BUILD_DIR) && $(PICTURE_ENV) PICTURE_DEF=$< \
	  openroad -no_init -no_splash -exit $(FLOW_DIR)/picture.tcl > $(BUILD_DIR)/final_picture.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/final_picture.log; exit 1; }

# picture of the core with the spare groups marked
$(BUILD_DIR)/final_spares.png: $(BUILD_DIR)/final.def $(BUILD_DIR)/final.gds $(PROJECT_DIR)/scripts/spare_picture.py
	$(PYTHON) $(PROJECT_DIR)/scripts/spare_picture.py --def $< --manifest $(BUILD_DIR)/spares.txt \
	  $(addprefix --lef $(PLATFORM_DIR)/lef/,sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
	  --lef $(SRAM_DIR)/lef/$(SRAM_NAME).lef --output $@

# Release 1.2 is rebuilt from its commit, untouched, as the start layout of
# the frozen check. Release 1.2.1 changed only its metal, so its ports, pins,
# pin order and outline are those of release 1.2. Its own flow writes into its
# own build folder, and the result is judged only through those four.
START_COMMIT  = 8d6d0f86fe0b10f57833bfd5b65a0211c65424eb
START_RELEASE = release-1.2
START_DIR     = $(PROJECT_DIR)/build/start
START_ODB     = $(START_DIR)/$(START_RELEASE)/build/skiffwake/final.odb

.PHONY: start
start: $(START_ODB)

$(START_ODB):
	@echo "start: building $(START_RELEASE) from commit $(START_COMMIT)"
	rm -rf $(START_DIR)/$(START_RELEASE)
	mkdir -p $(START_DIR)/$(START_RELEASE)
	git -C $(PROJECT_DIR) archive $(START_COMMIT) | tar -x -C $(START_DIR)/$(START_RELEASE)
	cd $(START_DIR)/$(START_RELEASE) && $(MAKE) --no-print-directory "$$(pwd -P)/build/skiffwake/final.odb" \
	  > $(START_DIR)/build.log 2>&1 || { tail -20 $(START_DIR)/build.log; exit 1; }
	md5sum $@

# whole sign-off run, and the timing groups alone between layouts
# The own checks run first, since a failing sign-off stops make.
# The views, their comparison with flat timing and the timing with the metal
# fill follow only a run whose verdict is SIGNOFF PASS, since they read its
# parasitics and report, and the kit's antenna deck made stricter ends it.
# SIGNOFF_ARGS can add --record or --release.
signoff: final $(START_ODB)
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) checks bench-long bench-long-mutant
	signoff run $(PROJECT_DIR)/signoff/skiffwake.toml -j 8 $(SIGNOFF_ARGS) --out $(PROJECT_DIR)/build/signoff-full \
	  > $(PROJECT_DIR)/build/signoff-full.log 2>&1; status=$$?; \
	  cat $(PROJECT_DIR)/build/signoff-full.log; test $$status -eq 0
	tail -1 $(PROJECT_DIR)/build/signoff-full.log | grep -q '^SIGNOFF PASS'
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) views views-compare
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) fill-timing \
	  FILL_SIGNOFF_REPORT=$(PROJECT_DIR)/build/signoff-full/report.json
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) check-antenna-strict

signoff-timing: final
	signoff run $(PROJECT_DIR)/signoff/skiffwake.toml --only slack,electrical \
	  --out $(PROJECT_DIR)/build/signoff-timing

# DRC with the kit's extra rules as well, which a release run of this size
# leaves out. Hours on this die, since the deck runs its first extra group
# flat on one core, so it runs alone, outside CI. The variant quadruples the
# tools' time-outs (patience) so that the long group is not ended by one.
drc-extra: final
	{ echo 'patience = 4'; sed 's/^extra_rules = false/extra_rules = true/' \
	  $(PROJECT_DIR)/signoff/skiffwake.toml; } > $(PROJECT_DIR)/build/skiffwake_extra.toml
	grep -q '^extra_rules = true' $(PROJECT_DIR)/build/skiffwake_extra.toml
	signoff validate $(PROJECT_DIR)/build/skiffwake_extra.toml
	cd $(PROJECT_DIR) && signoff run build/skiffwake_extra.toml --only drc -j 8 \
	  --out $(PROJECT_DIR)/build/signoff-drc-extra
