# Tool commands

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
EQCHECK ?= eqcheck
POPPY   ?= poppy

# The layout runs the stock flow scripts on this program.
export PNR_EXE := $(shell command -v $(LAYPNR))

SYNTH_THREADS ?= 4
comma := ,

# Synthesis writes to new names and replaces the netlist and its stages
# together, so that a failed run leaves the last good pair.
$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.inputs
	@echo "synthesis: $(words $(RTL_FILES)) sources into $@"
	rm -rf $(BUILD_DIR)/synth_stages.new
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_NAME=$(SRAM_NAME) \
	DESIGN_NAME=skiffwake SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) \
	SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_STAGES=$(BUILD_DIR)/synth_stages.new SYNTH_REPORT=$(BUILD_DIR)/synth_cells.rpt \
	SYNTH_NETLIST=$@.new \
	$(GATESYN) --run-record $(BUILD_DIR)/synth_record.json $(PROJECT_DIR)/tools/synth.tcl \
	  > $(BUILD_DIR)/synth.log 2>&1 || { tail -20 $(BUILD_DIR)/synth.log; exit 1; }
	rm -rf $(BUILD_DIR)/synth_stages && mv $(BUILD_DIR)/synth_stages.new $(BUILD_DIR)/synth_stages
	mv $@.new $@
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(BUILD_DIR)/synth.log

# Equivalence in two steps. The RTL is proved against the synthesized netlist
# with the synthesis stages as hints, and the synthesized netlist against the
# placed one register by register, since placement keeps the register names
# and changes only scan, buffers and sizes. The tool refuses inputs reached
# through a link or lying in its own folder, so each job runs in the real
# build folder with its inputs one level down.
#
# The first step leaves the registers free, because synthesis stores the
# registers that reset to 1 inverted in flops that reset to 0. An x of the RTL
# is a free value that the netlist must match for every choice (golden_x:
# free), so no unknown value of the RTL can hide a difference.
EQCHECK_DIR = $(realpath $(BUILD_DIR))/eqcheck
EQCHECK_WALL ?= 600
EQCHECK_PLACED_WALL ?= 300
EQCHECK_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib

# The checker keeps pad cells as boxes, which would stop the held scan_en at
# its pad. An input pad is a buffer by its Liberty function, so every netlist
# and stage gets its input pads as plain wires.
UNPAD = perl -0pi -e 's/sg13g2_IOPadIn\s+\S+\s*\(\s*\.p2c\(([^()]*)\),\s*\.pad\(([^()]*)\)\s*\);/assign $$1 = $$2;/g; \
	s/sg13g2_IOPadIn\s+\S+\s*\(\s*\.pad\(([^()]*)\),\s*\.p2c\(([^()]*)\)\s*\);/assign $$2 = $$1;/g'

# Stitching moves each scan-out mux input from its tie to a chain end. Tie
# the eight inputs low again in the copy, as in the RTL, so that test_mode can
# stay free and the rest of the test path is still compared.
UNSCAN = perl -0777 -pi -e '$$n += s/(\\u_core\.u_scan_mux_\d\.u_cell\s+\([^;]*?\.A1\()[^()]*\)/$${1}1\x27b0)/g; \
	END { die "scan-out muxes found: $$n of 8\n" if $$n != 8 }'

NO_FILL = sed -e '/^ *\(bondpad_70x70\|sg13g2_Corner\|sg13g2_Filler[0-9]*\|sg13g2_fill_[0-9]*\|sg13g2_decap_[0-9]*\) /,/;/d'

# eqcheck_job(folder, job file, wall)
eqcheck_job = sed -e 's|@LIBS@|$(subst $(eval) ,$(comma) ,$(EQCHECK_LIBS))|' -e 's|@WALL@|$(3)|' \
	  $(PROJECT_DIR)/tools/$(2) > $(1)/job.yaml; \
	cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; echo "equivalence, $(notdir $(1)): exit $$status"; test $$status -eq 0

$(BUILD_DIR)/equivalence_synth.pass: $(BUILD_DIR)/synth.v $(RTL_FILES) $(PROJECT_DIR)/tools/eqcheck.yaml
	rm -rf $(EQCHECK_DIR)/synth && mkdir -p $(EQCHECK_DIR)/synth/in
	@echo "equivalence: RTL against the synthesized netlist"
	$(GATESYN) ref --top skiffwake $(addprefix --lib ,$(EQCHECK_LIBS)) \
	  -o $(EQCHECK_DIR)/synth/in/ref.v --findings $(EQCHECK_DIR)/synth/in/findings.txt $(RTL_FILES) \
	  > $(EQCHECK_DIR)/synth/ref.log 2>&1 || { tail -20 $(EQCHECK_DIR)/synth/ref.log; exit 1; }
	cp $(BUILD_DIR)/synth.v $(EQCHECK_DIR)/synth/in/synth.v
	cp -r $(realpath $(BUILD_DIR))/synth_stages $(EQCHECK_DIR)/synth/in/stages
	$(UNPAD) $(EQCHECK_DIR)/synth/in/ref.v $(EQCHECK_DIR)/synth/in/synth.v $(EQCHECK_DIR)/synth/in/stages/*.v
	$(call eqcheck_job,$(EQCHECK_DIR)/synth,eqcheck.yaml,$(EQCHECK_WALL))
	touch $@

$(BUILD_DIR)/equivalence.pass: $(BUILD_DIR)/equivalence_synth.pass $(BUILD_DIR)/placed.v \
		$(PROJECT_DIR)/tools/eqcheck_placed.yaml
	rm -rf $(EQCHECK_DIR)/placed && mkdir -p $(EQCHECK_DIR)/placed/in
	@echo "equivalence: synthesized against the placed netlist"
	cp $(EQCHECK_DIR)/synth/in/synth.v $(EQCHECK_DIR)/placed/in/synth.v
	$(NO_FILL) $(BUILD_DIR)/placed.v > $(EQCHECK_DIR)/placed/in/placed.v
	$(UNPAD) $(EQCHECK_DIR)/placed/in/placed.v
	$(UNSCAN) $(EQCHECK_DIR)/placed/in/placed.v
	$(call eqcheck_job,$(EQCHECK_DIR)/placed,eqcheck_placed.yaml,$(EQCHECK_PLACED_WALL))
	touch $@

.PHONY: eqcheck eqcheck-synth
eqcheck: $(BUILD_DIR)/equivalence.pass
eqcheck-synth: $(BUILD_DIR)/equivalence_synth.pass

# Size of the link fix of release 1.1: nbr_link synthesized alone at release
# 1.0.1 and at the working tree, with the chip's synthesis script and clock.
# The net difference per cell kind sizes the spare group beside each link.
LINK_FIX_DIR    = $(PROJECT_DIR)/build/link-fix
LINK_FIX_COMMIT = 18be33f4368ddb878bc81c01ab81d99624f19b40
LINK_FIX_FILES  = nbr_link link_tx link_rx

.PHONY: link-fix-size
link-fix-size:
	rm -rf $(LINK_FIX_DIR) && mkdir -p $(LINK_FIX_DIR)/release-1.0.1 $(LINK_FIX_DIR)/current
	for name in $(LINK_FIX_FILES); do \
	  git -C $(PROJECT_DIR) show $(LINK_FIX_COMMIT):rtl/$$name.sv > $(LINK_FIX_DIR)/release-1.0.1/$$name.sv; \
	  cp $(PROJECT_DIR)/rtl/$$name.sv $(LINK_FIX_DIR)/current/; \
	done
	period=$$($(PYTHON) -c 'import json; print(json.load(open("$(PROJECT_DIR)/design.json"))["clocks"][0]["period_ns"])'); \
	  echo "create_clock -name clk_core -period $$period [get_ports clk]" > $(LINK_FIX_DIR)/clock.sdc
	set -e; for version in release-1.0.1 current; do \
	  dir=$(LINK_FIX_DIR)/$$version; \
	  PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_NAME=$(SRAM_NAME) DESIGN_NAME=nbr_link \
	  SYNTH_RTL="$(addprefix $$dir/,$(addsuffix .sv,$(LINK_FIX_FILES)))" SYNTH_SDC=$(LINK_FIX_DIR)/clock.sdc \
	  SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_STAGES=$$dir/stages \
	  SYNTH_REPORT=$$dir/cells.rpt SYNTH_NETLIST=$$dir/nbr_link.v \
	  $(GATESYN) $(PROJECT_DIR)/tools/synth.tcl > $$dir/synth.log 2>&1 || { tail -20 $$dir/synth.log; exit 1; }; \
	  echo "$$version: $$(grep -E '^(cells|registers|area) ' $$dir/synth.log | tr '\n' ' ')"; \
	done
	awk '$$3 ~ /^sg13g2_/ { count[FILENAME == ARGV[1] ? "old" : "new", $$3] += $$1; kinds[$$3] = 1 } \
	  END { for (kind in kinds) { delta = count["new", kind] - count["old", kind]; \
	    if (delta != 0) printf "  %-20s %+d\n", kind, delta; net += delta; \
	    if (kind ~ /df/) flops += delta } \
	    printf "link fix, net: %d cells, of which %d flops\n", net, flops; \
	    if (net <= 0) exit 1 }' \
	  $(LINK_FIX_DIR)/release-1.0.1/cells.rpt $(LINK_FIX_DIR)/current/cells.rpt
