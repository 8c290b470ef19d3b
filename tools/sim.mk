# Long bench runs in Poppy

POPPY        ?= poppy
POPPY_JOBS   ?= 4
PYTHON3      ?= python3
LONG_RUNS    ?= saturation link_count align shift_inflight scan_capture
LONG_DIR     ?= build/bench-long
LONG_TIMEOUT ?= 1800
LONG_DESIGN_FILE ?= design.json
LONG_RTL_DIR ?= rtl
KIT_REF      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Kit models of the cells, pads and memory that the RTL instantiates, read in place
LONG_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v

# Sources and the core clock period as the sign-off bench takes them
LONG_DESIGN = $(PYTHON3) -c 'import json, sys; d = json.load(open("$(LONG_DESIGN_FILE)")); \
	print("\n".join(d["files"] + d["bench"]["files"]) if sys.argv[1] == "files" \
	else d["clocks"][0]["period_ns"])'

.PHONY: bench-long bench-long-mutant

# A run passes only when the simulator exits 0 and the bench's last line is BENCH PASS.
bench-long:
	@mkdir -p $(LONG_DIR)
	@for model in $(LONG_MODELS); do \
	  test -r $$model || { echo "bench-long: kit model $$model not found"; exit 1; }; \
	done
	@$(LONG_DESIGN) files > $(LONG_DIR)/sources.f
	@set -e; period=$$($(LONG_DESIGN) period); \
	for run in $(LONG_RUNS); do \
	  echo "bench-long: $$run"; \
	  status=0; \
	  timeout $(LONG_TIMEOUT) $(POPPY) sim $(LONG_MODELS) -f $(LONG_DIR)/sources.f \
	    --top skiffwake_tb -DFUNCTIONAL -nospecify --timescale 1ns/1ps --seed 1 \
	    --threads $(POPPY_JOBS) --cache $(LONG_DIR)/cache \
	    +test=$$run +period_ns=$$period > $(LONG_DIR)/$$run.log 2>&1 || status=$$?; \
	  grep -E '^(FIGURE cycles|readout_receiver:|BENCH)' $(LONG_DIR)/$$run.log | tail -4; \
	  last=$$(tail -n 1 $(LONG_DIR)/$$run.log); \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then \
	    grep -m 5 '^ERROR' $(LONG_DIR)/$$run.log || true; \
	    echo "bench-long: $$run failed (exit $$status), log in $(LONG_DIR)/$$run.log"; \
	    exit 1; \
	  fi; \
	done
	@echo "bench-long: passed"

# The link_count run on a copy of the RTL whose east sent counter saturates at
# 0xFFF7. It passes only when the one failed check is the read of LINK_SENT_E.
MUTANT_DIR = $(LONG_DIR)/mutant

bench-long-mutant:
	@mkdir -p $(MUTANT_DIR)
	@for model in $(LONG_MODELS); do \
	  test -r $$model || { echo "bench-long-mutant: kit model $$model not found"; exit 1; }; \
	done
	$(PYTHON3) scripts/sent_count_mutant.py $(LONG_RTL_DIR) $(MUTANT_DIR)/rtl
	@$(LONG_DESIGN) files | sed 's|^$(LONG_RTL_DIR)/|$(MUTANT_DIR)/rtl/|' > $(MUTANT_DIR)/sources.f
	@set -e; period=$$($(LONG_DESIGN) period); \
	echo "bench-long-mutant: link_count"; \
	status=0; \
	timeout $(LONG_TIMEOUT) $(POPPY) sim $(LONG_MODELS) -f $(MUTANT_DIR)/sources.f \
	  --top skiffwake_tb -DFUNCTIONAL -nospecify --timescale 1ns/1ps --seed 1 \
	  --threads $(POPPY_JOBS) --cache $(MUTANT_DIR)/cache \
	  +test=link_count +period_ns=$$period > $(MUTANT_DIR)/link_count.log 2>&1 || status=$$?; \
	grep -E '^(FIGURE cycles|BENCH)' $(MUTANT_DIR)/link_count.log | tail -4; \
	errors=$$(grep -c '^BENCH ERROR' $(MUTANT_DIR)/link_count.log || true); \
	if [ $$status -ne 0 ] && [ "$$errors" = 1 ] && \
	   grep -Eq '^BENCH ERROR.*SPI_READ 33 .*expected ffff under mask ffff, read fff[0-9a-e]$$' \
	     $(MUTANT_DIR)/link_count.log && \
	   grep -q '^BENCH FAIL: 1 errors' $(MUTANT_DIR)/link_count.log; then \
	  echo "bench-long-mutant: passed, the run caught the wrong full-scale value"; \
	else \
	  echo "bench-long-mutant: failed (exit $$status, $$errors errors), log in $(MUTANT_DIR)/link_count.log"; \
	  exit 1; \
	fi

# The engine case on a copy of the RTL whose peak finder loads the event fields
# of its first two division stages in every cycle. That repeats release 1.1 at
# every port, so it passes only when the bench itself passes and the run fails
# through the hold assertion of those fields and through nothing else.
ENABLE_DIR     = build/enable-mutant
ENABLE_CASE    ?= engine
ENABLE_FILE    ?= peak_finder.sv
ENABLE_EDIT    ?= 0,/end else if (div_valid\[s-1\]) begin/s//end else if (1) begin/
ENABLE_MESSAGE ?= peak finder event fields changed without an event
ENABLE_TIMEOUT ?= 600

.PHONY: enable-mutant

enable-mutant:
	@rm -rf $(ENABLE_DIR) && mkdir -p $(ENABLE_DIR)
	@for model in $(LONG_MODELS); do \
	  test -r $$model || { echo "enable-mutant: kit model $$model not found"; exit 1; }; \
	done
	cp -r rtl $(ENABLE_DIR)/rtl
	sed -i '$(ENABLE_EDIT)' $(ENABLE_DIR)/rtl/$(ENABLE_FILE)
	@if cmp -s rtl/$(ENABLE_FILE) $(ENABLE_DIR)/rtl/$(ENABLE_FILE); then \
	  echo "enable-mutant: failed, the edit matched nothing in $(ENABLE_FILE)"; \
	  exit 1; \
	fi
	@diff rtl/$(ENABLE_FILE) $(ENABLE_DIR)/rtl/$(ENABLE_FILE) || true
	@$(LONG_DESIGN) files | sed 's|^rtl/|$(ENABLE_DIR)/rtl/|' > $(ENABLE_DIR)/sources.f
	@set -e; period=$$($(LONG_DESIGN) period); \
	echo "enable-mutant: $(ENABLE_CASE)"; \
	status=0; \
	timeout $(ENABLE_TIMEOUT) $(POPPY) sim $(LONG_MODELS) -f $(ENABLE_DIR)/sources.f \
	  --top skiffwake_tb -DFUNCTIONAL -nospecify --timescale 1ns/1ps --seed 1 \
	  --threads $(POPPY_JOBS) --cache $(ENABLE_DIR)/cache \
	  +test=$(ENABLE_CASE) +period_ns=$$period > $(ENABLE_DIR)/$(ENABLE_CASE).log 2>&1 || status=$$?; \
	log=$(ENABLE_DIR)/$(ENABLE_CASE).log; \
	hits=$$(grep -c '$(ENABLE_MESSAGE)' $$log || true); \
	others=$$(grep -i -E 'error|fail' $$log | grep -v -c '$(ENABLE_MESSAGE)' || true); \
	last=$$(tail -n 1 $$log); \
	grep -m 3 '$(ENABLE_MESSAGE)' $$log || true; \
	echo "enable-mutant: bench verdict: $$last"; \
	if [ $$status -eq 1 ] && [ "$$hits" -gt 0 ] && [ "$$others" = 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	  echo "enable-mutant: passed, the hold assertion fired ($$hits times)"; \
	else \
	  echo "enable-mutant: failed (exit $$status, $$hits assertion messages, $$others other errors), log in $$log"; \
	  exit 1; \
	fi
