# Own checks on the gate-level design

CHECK_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECK_BUILD ?= $(CHECK_ROOT)/build/skiffwake
CHECK_DIR   ?= $(CHECK_ROOT)/build/checks
PYTHON3     ?= python3
KIT_REF     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

include $(CHECK_ROOT)/tools/checks.mk

# The final netlist and the latest clock-tree database once they exist,
# else the placed netlist.
CHECK_NETLIST  ?= $(firstword $(wildcard $(CHECK_BUILD)/final.v) $(CHECK_BUILD)/placed.v)
CHECK_DATABASE ?= $(firstword $(wildcard $(addprefix $(CHECK_BUILD)/,final.def 6_final.odb \
	5_eco.odb 5_route.odb 5_1_grt.odb 4_cts.odb)) $(CHECK_BUILD)/4_cts.odb)
# The open tools read the routed database that the flow exports from the DEF.
CHECK_IR_DATABASE ?= $(CHECK_BUILD)/final.odb
STITCH_REPORT  ?= $(CHECK_BUILD)/orfs/logs/ihp-sg13g2/skiffwake/base/3_1_place_gp_skip_io.log

CHECK_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
CHECK_SIM_ARGS = $(addprefix --model ,$(CHECK_MODELS)) --simulator '$(CHECK_SIM)'

.PHONY: checks check-scan check-scan-groups check-xprop check-mbist-gates check-edges check-ir-shift check-spares

# Run every check, and fail at the end if any failed.
checks:
	@failed=""; \
	for check in check-spares check-scan-groups check-scan check-xprop check-mbist-gates check-edges check-ir-shift \
	    check-tm2-wide-space check-antenna-lef; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: failed:$$failed"; exit 1; fi; \
	echo "checks: passed"

# Spare cells on the final layout, else the placed one. LINK_FIX gives the
# link fix as flops,gates (make link-fix-size), against which the two link
# groups are judged.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAME    ?= RM_IHPSG13_2P_512x32_c2_bm_bist
SPARE_DEF    ?= $(firstword $(wildcard $(CHECK_BUILD)/final.def) $(CHECK_BUILD)/placed.def)
LINK_FIX     ?= 13,61
SPARES_USED  ?=

check-spares:
	$(PYTHON3) $(CHECK_ROOT)/scripts/check_spares.py --def $(SPARE_DEF) --manifest $(CHECK_BUILD)/spares.txt \
	  $(addprefix --lef $(PLATFORM_DIR)/lef/,sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
	  --lef $(SRAM_DIR)/lef/$(SRAM_NAME).lef --netlist $(CHECK_BUILD)/synth.v \
	  $(if $(LINK_FIX),--link-fix $(LINK_FIX)) $(if $(SPARES_USED),--used $(SPARES_USED))

# one group gate behind each scan flop, through the tree and functional gates
check-scan-groups:
	$(PYTHON3) $(CHECK_ROOT)/scripts/check_scan_groups.py $(CHECK_NETLIST) \
	  $(addprefix --lef $(PLATFORM_DIR)/lef/,sg13g2_stdcell.lef sg13g2_io.lef) --lef $(SRAM_DIR)/lef/$(SRAM_NAME).lef

# scan shift through every chain
check-scan:
	$(PYTHON3) $(CHECK_ROOT)/scripts/scan_shift_sim $(CHECK_NETLIST) $(CHECK_SIM_ARGS) \
	  --work $(CHECK_DIR)/scan_shift $(if $(wildcard $(STITCH_REPORT)),--stitch-report $(STITCH_REPORT))

# no unknown control output after reset
check-xprop:
	$(PYTHON3) $(CHECK_ROOT)/scripts/xprop_sim $(CHECK_NETLIST) $(CHECK_SIM_ARGS) --work $(CHECK_DIR)/xprop

# MBIST through the SPI port on the netlist
check-mbist-gates:
	$(PYTHON3) $(CHECK_ROOT)/scripts/mbist_sim $(CHECK_NETLIST) $(CHECK_SIM_ARGS) --work $(CHECK_DIR)/mbist

# shift clock edges, core clock tree and hold buffers
check-edges:
	$(PYTHON3) $(CHECK_ROOT)/scripts/check_shift_edges $(CHECK_DATABASE) \
	  --odb-timer '$(CHECK_TIMER_ODB)' --work $(CHECK_DIR)/edges

# static drop in scan shift at the typical corner
check-ir-shift:
	$(PYTHON3) $(CHECK_ROOT)/scripts/ir_shift $(CHECK_IR_DATABASE) --work $(CHECK_DIR)/ir_shift --jobs 4

# Static drop of the pileup workload and of shift, with the drop maps. It runs
# the sign-off power and ir checks first, unless IR_SIGNOFF_RUN names the
# folder of such a run on the same database.
IR_SIGNOFF_RUN ?=

.PHONY: ir-results
ir-results:
	$(PYTHON3) $(CHECK_ROOT)/scripts/ir_results $(CHECK_IR_DATABASE) --jobs 4 --work $(CHECK_DIR)/ir \
	  --table $(CHECK_DIR)/ir_results.txt $(if $(IR_SIGNOFF_RUN),--signoff-run $(IR_SIGNOFF_RUN))

# The power grid as built on the final database: straps, via stacks and the
# tracks that a stack takes, for the specification's power-grid table.
.PHONY: grid-report
grid-report:
	mkdir -p $(CHECK_DIR)
	GRID_DATABASE=$(CHECK_IR_DATABASE) openroad -no_init -no_splash -exit \
	  $(CHECK_ROOT)/scripts/grid_report.tcl > $(CHECK_DIR)/grid_report.log 2>&1 \
	  || { tail -20 $(CHECK_DIR)/grid_report.log; exit 1; }
	grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|license' $(CHECK_DIR)/grid_report.log \
	  | tee $(CHECK_DIR)/grid_report.txt
	! grep -q 'grid_report: ERROR' $(CHECK_DIR)/grid_report.txt
	grep -q '^tracks taken by one via' $(CHECK_DIR)/grid_report.txt

# Spacing of the metal fill to the drawn metal on the final GDS, in two
# windows of the standard-cell area (east of the memories' south edge and
# south of the keep-out). It fails on fill over drawn metal, on a window
# without fill, and on Metal1 to Metal5 fill nearer than 0.42 um.
FILL_WINDOWS ?= 1000,600,1300,900 500,1500,800,1800

.PHONY: fill-spacing
fill-spacing:
	mkdir -p $(CHECK_DIR)
	$(PYTHON3) $(CHECK_ROOT)/scripts/fill_spacing.py $(CHECK_BUILD)/final.gds \
	  $(addprefix --window ,$(FILL_WINDOWS)) --least 0.42 > $(CHECK_DIR)/fill_spacing.txt 2>&1; \
	  status=$$?; cat $(CHECK_DIR)/fill_spacing.txt; exit $$status

# Antennas across the SRAM edges on the final GDS, outside CI. The kit's
# antenna deck counts a driver that only a higher metal joins, so it passes
# nets whose gate area sits behind a macro's abstract. The run-time copy of the
# deck below counts only a diode of more than 0.16 um2 that the net reaches
# through the metals checked so far. It runs for half an hour or more.
KIT_DRC_DECKS ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DIR   ?= $(CHECK_ROOT)/build/antenna_strict
ANTENNA_GDS   ?= $(CHECK_BUILD)/final.gds

.PHONY: check-antenna-strict
check-antenna-strict:
	mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/' -e 's/{ var =>/{ "d" => diode, var =>/' \
	  -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC_DECKS)'|" \
	  $(KIT_DRC_DECKS)/antenna.drc > $(ANTENNA_DIR)/antenna_strict.drc
	grep -q '"d" => diode, var =>' $(ANTENNA_DIR)/antenna_strict.drc
	grep -q "put('has_diode', 0)" $(ANTENNA_DIR)/antenna_strict.drc
	grep -q 'area(d) > 0.16 ? 0 : area(' $(ANTENNA_DIR)/antenna_strict.drc
	cd $(ANTENNA_DIR) && klayout -b -r antenna_strict.drc -rd input=$(ANTENNA_GDS) \
	  -rd topcell=skiffwake -rd report=$(ANTENNA_DIR)/antenna.lyrdb > antenna.log 2>&1 \
	  || { tail -20 antenna.log; exit 1; }
	$(PYTHON3) $(CHECK_ROOT)/scripts/antenna_report.py $(ANTENNA_DIR)/antenna.lyrdb --limit 220

# Space beside wide TopMetal2 lines on the final GDS: the kit's recommended
# rule TM2.bR, 5 um beside a line wider than 5 um over a parallel run of more
# than 50 um, with the values from the kit's rule table. The sign-off DRC
# leaves the recommended rules out, and the kit's deck, run with them, finds
# no marker between two wide lines side by side (its separation check takes
# the pair as shielded), so the check is the project's own. A few seconds.
KIT_DRC_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
WIDE_SPACE_GDS ?= $(CHECK_BUILD)/final.gds

.PHONY: check-tm2-wide-space
check-tm2-wide-space:
	mkdir -p $(CHECK_DIR)
	$(PYTHON3) $(CHECK_ROOT)/scripts/tm2_wide_space.py $(WIDE_SPACE_GDS) --top skiffwake \
	  --rules $(KIT_DRC_RULES) > $(CHECK_DIR)/tm2_wide_space.txt 2>&1; \
	  status=$$?; cat $(CHECK_DIR)/tm2_wide_space.txt; exit $$status

# Antenna ratios of the final DEF by the LEF's values, a driver or diode
# counted only from the metal that joins it (scripts/antenna_lef.py): fails
# on a gate above 200 by the LEF's cumulative measure or above 220 by the
# stricter summed one. Under a minute.
ANTENNA_DEF ?= $(CHECK_BUILD)/final.def

.PHONY: check-antenna-lef
check-antenna-lef:
	mkdir -p $(CHECK_DIR)
	$(PYTHON3) $(CHECK_ROOT)/scripts/antenna_lef.py $(ANTENNA_DEF) \
	  $(addprefix --lef $(PLATFORM_DIR)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
	  --lef $(SRAM_DIR)/lef/$(SRAM_NAME).lef --limit 220 > $(CHECK_DIR)/antenna_lef.txt 2>&1; \
	  status=$$?; cat $(CHECK_DIR)/antenna_lef.txt; exit $$status

# Timing with the metal fill. The routed chip is extracted again with the fill
# of the final GDS as grounded shapes, and every mode is timed at every corner
# with no fill, with fill on every net, and with fill on clock nets or on data
# nets alone. It fails on any slack under zero, on clock insertion, skew or
# shift edges outside their limits, and on a no-fill case that does not repeat
# the sign-off report named by FILL_SIGNOFF_REPORT.
FILL_SIGNOFF_REPORT ?=

.PHONY: fill-timing
fill-timing:
	mkdir -p $(CHECK_DIR)
	$(PYTHON3) $(CHECK_ROOT)/scripts/fill_timing.py --gds $(CHECK_BUILD)/final.gds \
	  --database $(CHECK_IR_DATABASE) --def $(CHECK_BUILD)/final.def --work $(CHECK_DIR)/fill_timing \
	  $(if $(FILL_SIGNOFF_REPORT),--signoff-report $(FILL_SIGNOFF_REPORT)) > $(CHECK_DIR)/fill_timing.txt 2>&1; \
	  status=$$?; cat $(CHECK_DIR)/fill_timing.txt; exit $$status

# Timing exceptions of every mode, each with its line, its reason and the
# endpoints it covers by kind, on the database that sign-off read. The counts
# must equal those of the sign-off run in EXCEPTION_SIGNOFF_RUN (its report and
# per-mode audit) and of runs/signoff.csv. EXCEPTION_BEFORE names the
# result.json of an earlier release, for the endpoints added and removed.
EXCEPTION_SIGNOFF_RUN ?= $(CHECK_ROOT)/build/signoff-full
EXCEPTION_BEFORE      ?=

.PHONY: exception-table exception-table-test
exception-table:
	$(PYTHON3) $(CHECK_ROOT)/scripts/exception_table.py --database $(CHECK_IR_DATABASE) \
	  --signoff-run $(EXCEPTION_SIGNOFF_RUN) --record $(CHECK_ROOT)/runs/signoff.csv \
	  --out $(CHECK_DIR)/exception_table $(if $(EXCEPTION_BEFORE),--before $(EXCEPTION_BEFORE))

# The exception table on its committed fixture, with the bad inputs it must
# refuse: seconds, no timer.
exception-table-test:
	$(PYTHON3) -m pytest -q $(CHECK_ROOT)/scripts/tests/test_exception_table.py

# The wide-line space check and the antenna measure on layouts that their
# tests draw, the ring's old 4 um gap and a gate behind a hop among them:
# seconds.
.PHONY: layout-check-tests
layout-check-tests:
	$(PYTHON3) -m pytest -q $(CHECK_ROOT)/scripts/tests/test_tm2_wide_space.py \
	  $(CHECK_ROOT)/scripts/tests/test_antenna_lef.py
